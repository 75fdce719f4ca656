# stores at legal offsets, then a halfword store at an odd address (cause 6)

    la a0, data
    li t0, 0x7788
    sb t0, 3(a0)
    sh t0, 2(a0)
    sw t0, 4(a0)
    sh t0, 5(a0)
    sw t0, 8(a0)
    ecall

    .align 4
data:
    .zero 16
