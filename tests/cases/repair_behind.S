# byte stores whose repair enters the write queue behind a word store held there by loads
#
# Every line of the region is loaded and made dirty first, so that all accesses hit and no drain
# writes a tag. Each round stores a word into column 0 and a byte into column 1, runs 0 to 9 NOPs
# and loads six words of column 0. The word and the byte look up in consecutive cycles, and when
# the loads reach the port right behind them, they hold the word in the write queue while the
# byte store's repaired word enters behind it. The rounds run twice, the second time from the
# instruction cache, because instruction misses would set the pace otherwise. Run with a data
# macro bit read inverted, so that every byte store takes a repair. The region is summed at the
# end.
    .set REGION, 0x3000

start:
    la s0, begin_signature
    li a0, REGION
    li a1, 1024
    add a1, a1, a0
    li s1, 0
    li t0, 0x2468ACE1

# warm, every line dirty
    mv a2, a0
warm:
    lw t1, 0(a2)
    add s1, s1, t1
    sw t1, 4(a2)
    addi a2, a2, 8
    bltu a2, a1, warm
    fence

    li a3, 2
pass:
    mv a2, a0
    addi t0, t0, 0x3D
    sw t0, 0(a2)
    sb t0, 13(a2)
    lw t1, 256(a2)
    lw t2, 272(a2)
    lw t3, 288(a2)
    lw t4, 304(a2)
    lw t5, 320(a2)
    lw t6, 336(a2)
    add s1, s1, t1
    xor s1, s1, t2
    add s1, s1, t3
    xor s1, s1, t4
    add s1, s1, t5
    xor s1, s1, t6
    addi a2, a2, 16

    addi t0, t0, 0x3D
    sw t0, 0(a2)
    sb t0, 13(a2)
    nop
    lw t1, 256(a2)
    lw t2, 272(a2)
    lw t3, 288(a2)
    lw t4, 304(a2)
    lw t5, 320(a2)
    lw t6, 336(a2)
    add s1, s1, t1
    xor s1, s1, t2
    add s1, s1, t3
    xor s1, s1, t4
    add s1, s1, t5
    xor s1, s1, t6
    addi a2, a2, 16

    addi t0, t0, 0x3D
    sw t0, 0(a2)
    sb t0, 13(a2)
    .rept 2
    nop
    .endr
    lw t1, 256(a2)
    lw t2, 272(a2)
    lw t3, 288(a2)
    lw t4, 304(a2)
    lw t5, 320(a2)
    lw t6, 336(a2)
    add s1, s1, t1
    xor s1, s1, t2
    add s1, s1, t3
    xor s1, s1, t4
    add s1, s1, t5
    xor s1, s1, t6
    addi a2, a2, 16

    addi t0, t0, 0x3D
    sw t0, 0(a2)
    sb t0, 13(a2)
    .rept 3
    nop
    .endr
    lw t1, 256(a2)
    lw t2, 272(a2)
    lw t3, 288(a2)
    lw t4, 304(a2)
    lw t5, 320(a2)
    lw t6, 336(a2)
    add s1, s1, t1
    xor s1, s1, t2
    add s1, s1, t3
    xor s1, s1, t4
    add s1, s1, t5
    xor s1, s1, t6
    addi a2, a2, 16

    addi t0, t0, 0x3D
    sw t0, 0(a2)
    sb t0, 13(a2)
    .rept 4
    nop
    .endr
    lw t1, 256(a2)
    lw t2, 272(a2)
    lw t3, 288(a2)
    lw t4, 304(a2)
    lw t5, 320(a2)
    lw t6, 336(a2)
    add s1, s1, t1
    xor s1, s1, t2
    add s1, s1, t3
    xor s1, s1, t4
    add s1, s1, t5
    xor s1, s1, t6
    addi a2, a2, 16

    addi t0, t0, 0x3D
    sw t0, 0(a2)
    sb t0, 13(a2)
    .rept 5
    nop
    .endr
    lw t1, 256(a2)
    lw t2, 272(a2)
    lw t3, 288(a2)
    lw t4, 304(a2)
    lw t5, 320(a2)
    lw t6, 336(a2)
    add s1, s1, t1
    xor s1, s1, t2
    add s1, s1, t3
    xor s1, s1, t4
    add s1, s1, t5
    xor s1, s1, t6
    addi a2, a2, 16

    addi t0, t0, 0x3D
    sw t0, 0(a2)
    sb t0, 13(a2)
    .rept 6
    nop
    .endr
    lw t1, 256(a2)
    lw t2, 272(a2)
    lw t3, 288(a2)
    lw t4, 304(a2)
    lw t5, 320(a2)
    lw t6, 336(a2)
    add s1, s1, t1
    xor s1, s1, t2
    add s1, s1, t3
    xor s1, s1, t4
    add s1, s1, t5
    xor s1, s1, t6
    addi a2, a2, 16

    addi t0, t0, 0x3D
    sw t0, 0(a2)
    sb t0, 13(a2)
    .rept 7
    nop
    .endr
    lw t1, 256(a2)
    lw t2, 272(a2)
    lw t3, 288(a2)
    lw t4, 304(a2)
    lw t5, 320(a2)
    lw t6, 336(a2)
    add s1, s1, t1
    xor s1, s1, t2
    add s1, s1, t3
    xor s1, s1, t4
    add s1, s1, t5
    xor s1, s1, t6
    addi a2, a2, 16

    addi t0, t0, 0x3D
    sw t0, 0(a2)
    sb t0, 13(a2)
    .rept 8
    nop
    .endr
    lw t1, 256(a2)
    lw t2, 272(a2)
    lw t3, 288(a2)
    lw t4, 304(a2)
    lw t5, 320(a2)
    lw t6, 336(a2)
    add s1, s1, t1
    xor s1, s1, t2
    add s1, s1, t3
    xor s1, s1, t4
    add s1, s1, t5
    xor s1, s1, t6
    addi a2, a2, 16

    addi t0, t0, 0x3D
    sw t0, 0(a2)
    sb t0, 13(a2)
    .rept 9
    nop
    .endr
    lw t1, 256(a2)
    lw t2, 272(a2)
    lw t3, 288(a2)
    lw t4, 304(a2)
    lw t5, 320(a2)
    lw t6, 336(a2)
    add s1, s1, t1
    xor s1, s1, t2
    add s1, s1, t3
    xor s1, s1, t4
    add s1, s1, t5
    xor s1, s1, t6
    addi a2, a2, 16

    addi a3, a3, -1
    bnez a3, pass
    sw s1, 0(s0)

# sum of the region
    fence
    li s1, 0
    mv a2, a0
sum:
    lw t1, 0(a2)
    add s1, s1, t1
    addi s1, s1, 1
    addi a2, a2, 4
    bltu a2, a1, sum
    sw s1, 4(s0)

# evict the signature with two other lines of its set
    fence
    li t2, 2048
    add t3, s0, t2
    lw t6, 0(t3)
    add t3, t3, t2
    lw t6, 0(t3)
    ecall

    .org 0x1000
begin_signature:
    .zero 8
end_signature:
    .org 0x1800
    .zero 8
    .org 0x2000
    .zero 8
    .org 0x3000
    .zero 1024
