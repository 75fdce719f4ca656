# loads and stores over 4.5 KB, more than the data cache, with conflict misses in the instruction cache
#
# every word is written before it is read, so the program gives the same result when it starts again
# after a reset in mid-run, whatever memory holds by then.

    .set REGION, 0x10000
    .set REGION_BYTES, 4608

start:
    li a0, REGION
    li a1, REGION + REGION_BYTES
    li t0, 0x9E3779B9
    mv t1, t0
    mv t4, a0
fill:
    sw t1, 0(t4)
    add t1, t1, t0
    addi t4, t4, 4
    bltu t4, a1, fill

    li s1, 0
    li s2, 2
pass:
    mv t4, a0
walk:
    lw t1, 0(t4)
    add s1, s1, t1
    xor t1, t1, s2
    sw t1, 0(t4)
    andi t2, t4, 0x3C
    bnez t2, next
    call far_helper
next:
    addi t4, t4, 4
    bltu t4, a1, walk
    addi s2, s2, -1
    bnez s2, pass

    la s0, begin_signature
    sw s1, 0(s0)
    sw s3, 4(s0)
    li t4, REGION
    lw t1, 0(t4)
    sw t1, 8(s0)
    lw t1, 2000(t4)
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
    sb s2, 3(t4)
    lbu t2, 3(t4)
    add s3, s3, t2
    lh t2, 2(t4)
    add s3, s3, t2
    ret
