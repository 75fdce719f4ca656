# loads and stores over three 256-byte blocks that share their data cache sets, with conflict misses
# in the instruction cache
#
# three lines compete for the two ways of each set, so nearly every access misses and writes back a
# dirty line. Every word is written before it is read, so the program gives the same result when it
# starts again after a reset in mid-run.

    .set BLOCK, 0x10000
    .set BLOCK_BYTES, 256

start:
    li a0, BLOCK
    li a1, BLOCK + BLOCK_BYTES
    li a2, 0x800
    li t0, 0x9E3779B9
    mv t1, t0
    mv t4, a0
fill:
    sw t1, 0(t4)
    add t1, t1, t0
    add t5, t4, a2
    sw t1, 0(t5)
    add t1, t1, t0
    add t5, t5, a2
    sw t1, 0(t5)
    add t1, t1, t0
    addi t4, t4, 4
    bltu t4, a1, fill

    li s1, 0
    mv t4, a0
walk:
    lw t1, 0(t4)
    add s1, s1, t1
    xori t1, t1, 0x5A5
    sw t1, 0(t4)
    add t5, t4, a2
    lw t1, 0(t5)
    xor s1, s1, t1
    slli t1, t1, 1
    sw t1, 0(t5)
    add t5, t5, a2
    lw t1, 0(t5)
    add s1, s1, t1
    not t1, t1
    sw t1, 0(t5)
    andi t2, t4, 0x1C
    bnez t2, next
    call far_helper
next:
    addi t4, t4, 4
    bltu t4, a1, walk

    la s0, begin_signature
    sw s1, 0(s0)
    sw s3, 4(s0)
    li t4, BLOCK
    lw t1, 0(t4)
    sw t1, 8(s0)
    add t5, t4, a2
    add t5, t5, a2
    lw t1, BLOCK_BYTES - 4(t5)
    sw t1, 12(s0)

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

    .org 0x800
begin_signature:
    .zero 32
end_signature:
    .org 0x800 + 4096
    .zero 2048 + 32

# same instruction cache lines as the walk loop
    .org 0x2000 + (walk & 0xFFF)
far_helper:
    sb s1, 3(t4)
    lbu t2, 3(t4)
    add s3, s3, t2
    lh t2, 2(t4)
    add s3, s3, t2
    ret
