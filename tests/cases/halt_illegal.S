# an all-zero instruction word is illegal (cause 3)

    la a0, data
    li t0, 0x9ABC
    sw t0, 0(a0)
    lw t1, 0(a0)
    .word 0x00000000
    sw t1, 4(a0)
    ecall

    .align 4
data:
    .zero 16
