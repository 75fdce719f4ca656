# a store to a never-written word, its load, then a load from a poisoned word at 0xd0000 (cause 12)

start:
    li a0, 0x40000
    li t0, 0x600D0001
    sw t0, 0(a0)
    lw t1, 0(a0)
    addi t1, t1, 1
    li a1, 0xD0000
poisoned_load:
    lw t2, 0(a1)
    sw t2, 4(a0)
    ecall
