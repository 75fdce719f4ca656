# word, halfword and byte stores draining while loads keep the data cache macros busy
#
# Every line of the region is loaded first, so all accesses hit. Each loop pairs stores and loads
# in another order, on the same and on the other word macro, and the whole region is summed at
# the end.
    .set REGION, 0x3000
    .set ROUNDS, 48

start:
    li a0, REGION
    li a1, 256
    add a1, a1, a0
    li s1, 0
    li t0, 0x13579BDF

# warm
    mv a2, a0
warm:
    lw t1, 0(a2)
    add s1, s1, t1
    addi a2, a2, 8
    bltu a2, a1, warm

# store, load of the same macro in another line
    li a3, ROUNDS
    mv a2, a0
same_macro:
    addi t0, t0, 0x3D
    sw t0, 0(a2)
    lw t1, 64(a2)
    sw t1, 8(a2)
    lw t2, 72(a2)
    add s1, s1, t2
    sw t2, 16(a2)
    xor s1, s1, t1
    addi a2, a2, 4
    andi a2, a2, 0x7C
    add a2, a2, a0
    addi a3, a3, -1
    bnez a3, same_macro

# stores back to back, then two loads
    li a3, ROUNDS
    mv a2, a0
back_to_back:
    addi t0, t0, 0x3D
    sw t0, 128(a2)
    sh t0, 132(a2)
    sb t0, 136(a2)
    lw t1, 0(a2)
    lhu t2, 4(a2)
    add s1, s1, t1
    add s1, s1, t2
    addi a2, a2, 8
    andi a2, a2, 0x70
    add a2, a2, a0
    addi a3, a3, -1
    bnez a3, back_to_back

# load between every store, the loads walking the region backwards
    li a3, ROUNDS
    mv a2, a0
    addi a4, a1, -4
interleaved:
    addi t0, t0, 0x3D
    sb t0, 1(a2)
    lw t1, 0(a4)
    sh t0, 2(a2)
    lbu t2, 3(a4)
    sw t1, 4(a2)
    add s1, s1, t1
    add s1, s1, t2
    addi a2, a2, 12
    andi a2, a2, 0xF8
    add a2, a2, a0
    sub t3, a4, a0
    addi t3, t3, -8
    andi t3, t3, 0xFC
    add a4, a0, t3
    addi a3, a3, -1
    bnez a3, interleaved

# sum of the region
    mv a2, a0
sum:
    lw t1, 0(a2)
    slli t2, s1, 5
    add s1, s1, t2
    add s1, s1, t1
    addi a2, a2, 4
    bltu a2, a1, sum

    la s0, begin_signature
    sw s1, 0(s0)
    sw t0, 4(s0)
    fence
    li t2, 4096
    add t3, s0, t2
    lw t4, 0(t3)
    li t2, 6144
    add t3, s0, t2
    lw t4, 0(t3)
    ecall

    .org 0x800
begin_signature:
    .zero 8
end_signature:

    .org 0x1800
    .zero 8
    .org 0x2000
    .zero 8

    .org REGION
    .rept 64
    .word 0x0F1E2D3C
    .endr
