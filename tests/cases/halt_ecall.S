# ecall halts with cause 1 and does not retire

    la a0, data
    li t0, 0x1234
    sw t0, 0(a0)
    sb t0, 5(a0)
    lw t1, 0(a0)
    addi t1, t1, 1
    ecall
    sw t1, 0(a0)
    addi t1, t1, 1
    ebreak

    .align 4
data:
    .zero 16
