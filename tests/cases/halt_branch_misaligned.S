# a taken branch to a target with bit 1 set halts (cause 4); a branch that is not taken does not

    la a0, data
    li t0, 1
    li t1, 2
    beq t0, t1, . + 6
    sw t0, 0(a0)
    bne t0, t1, . + 6
    sw t1, 4(a0)
    ecall

    .align 4
data:
    .zero 16
