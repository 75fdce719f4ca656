# endless loads and stores over 5 KB, with conflict misses in the instruction cache

    .set REGION, 0x10000
    .set REGION_BYTES, 5120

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

again:
    mv t4, a0
walk:
    lw t1, 0(t4)
    add s1, s1, t1
    xor t1, t1, s1
    sw t1, 0(t4)
    andi t2, t4, 0x3C
    bnez t2, next
    call far_helper
next:
    addi t4, t4, 4
    bltu t4, a1, walk
    j again

# same instruction cache lines as the walk loop
    .org 0x2000 + (walk & 0xFFF)
far_helper:
    sb s1, 1(t4)
    lbu t2, 1(t4)
    add s2, s2, t2
    lhu t2, 2(t4)
    add s2, s2, t2
    ret
