# ebreak halts with cause 2 and does not retire

    la a0, data
    li t0, 0x5678
    sw t0, 4(a0)
    lw t1, 4(a0)
    ebreak
    sw t1, 0(a0)
    ecall

    .align 4
data:
    .zero 16
