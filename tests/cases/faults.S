# accesses for fault injection; a replay must leave the counts and the signature as they are
#
# the program starts with at least 3000 cycles of ALU work, so that an injection can be armed before
# the first load or store, which is the load in chase.

start:
    li a0, 188
    call delay
    la s0, begin_signature
    la a1, scratch
    la t0, ring
    li t1, 0
    li t2, 0
    li t3, 0
    li t4, 0
    li t5, 0
    li s1, 0
    li s2, 160

# a load whose address comes from the previous load, then only ALU instructions
chase:
    lw t0, 0(t0)
    addi t1, t1, 1
    addi t2, t2, 2
    addi t3, t3, 3
    addi t4, t4, 4
    addi t5, t5, 5
    sw t1, 0(a1)
    sw t2, 4(a1)
    lw t6, 0(a1)
    add s1, s1, t6
    add s1, s1, t0
    sb t3, 9(a1)
    lbu t6, 9(a1)
    xor s1, s1, t6
    sh t4, 14(a1)
    lw t6, 12(a1)
    add s1, s1, t6
    addi s2, s2, -1
    bnez s2, chase

    sw s1, 0(s0)
    sw t0, 4(s0)
    sw t5, 8(s0)
    fence
    lw t6, 0(a1)
    sw t6, 12(s0)
    lw t6, 4(a1)
    sw t6, 16(s0)
    lw t6, 8(a1)
    sw t6, 20(s0)
    lw t6, 12(a1)
    sw t6, 24(s0)

# evict the signature with two other lines of each set
    fence
    la t0, begin_signature
    la t1, end_signature
    li t2, 4096
    li t3, 6144
evict:
    add t4, t0, t2
    lw t6, 0(t4)
    add t4, t0, t3
    lw t6, 0(t4)
    addi t0, t0, 8
    bltu t0, t1, evict
    ecall

# at least 16 cycles an iteration, without loads or stores
    .align 4
delay:
    .rept 14
    addi t6, t6, 1
    .endr
    addi a0, a0, -1
    bnez a0, delay
    ret

# a ring of seven pointers
    .org 0x400
ring:
    .word ring + 12, ring + 20, ring + 4, ring + 24, ring + 8, ring, ring + 16
scratch:
    .zero 32

    .org 0x800
begin_signature:
    .zero 32
end_signature:
    .org 0x800 + 4096
    .zero 2048 + 32
