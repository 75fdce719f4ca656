# a jump to 1 MiB retires, and the fetch there halts with cause 7 at pc 0x00100000

    la a0, data
    sw a0, 0(a0)
    li t0, 0x100000
    jalr ra, 0(t0)
    sw ra, 4(a0)
    ecall

    .align 4
data:
    .zero 16
