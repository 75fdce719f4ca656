# jalr to a target with bit 1 set halts at the jalr (cause 4); bit 0 alone is cleared

    la a0, data
    la t0, aligned_target
    addi t0, t0, 1
    jalr ra, 0(t0)
    ecall
aligned_target:
    sw ra, 0(a0)
    la t0, aligned_target
    addi t0, t0, 2
    jalr ra, 0(t0)
    sw ra, 4(a0)
    ecall

    .align 4
data:
    .zero 16
