# a load from an address read from memory, at 1 MiB, halts with cause 8

    la a0, data
    li t0, 0x100000
    sw t0, 0(a0)
    lw t1, 0(a0)
    lw t2, 0(t1)
    sw t2, 4(a0)
    ecall

    .align 4
data:
    .zero 16
