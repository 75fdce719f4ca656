# Line 0x17000 is filled by a load. After a delay a store to its word 1 hits, and its drain is the
# only data cache data write after the fill. FENCE lets the drain finish, so the next load reads
# that word from the dirty line in the cache.

    lui a0, 0x17
    lw t1, 0(a0)
    li s0, 80
delay:
    addi s0, s0, -1
    bnez s0, delay
    sw t1, 4(a0)
    fence
    lw t2, 4(a0)
    ecall
    .align 4

    .org 0x17000
    .word 0x4D440001, 0x4D440002
