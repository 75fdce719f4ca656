# a store at 1 MiB halts with cause 9; its word address would alias word 0

    la a0, data
    li t0, 0x100000
    li t1, 0x0BADC0DE
    sw t1, 0(a0)
    sw t1, -4(t0)
    sw t1, 0(t0)
    sw t1, 4(a0)
    ecall

    .align 4
data:
    .zero 16
