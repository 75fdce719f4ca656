# partial stores that take repairs among word stores and loads
#
# Every line of the region is loaded first, so all accesses hit, and half of the lines are made
# dirty. In each pattern one or two word stores go ahead of a byte or halfword store into another
# word, and loads of the stored words' column follow at once. The loads pass the port before the
# stores drain, so each repair finds the write queue empty. Run with a data macro bit read
# inverted, every partial store takes a repair. The region is summed at the end.
    .set REGION, 0x3000
    .set ROUNDS, 16

start:
    la s0, begin_signature
    li a0, REGION
    li a1, 1024
    add a1, a1, a0
    li s1, 0
    li t0, 0x2468ACE1

# warm, with every other line dirty
    mv a2, a0
warm:
    lw t1, 0(a2)
    add s1, s1, t1
    sw t1, 4(a2)
    lw t1, 8(a2)
    add s1, s1, t1
    addi a2, a2, 16
    bltu a2, a1, warm
    fence

# word store into a clean line, byte store into word 1 of the next line
    li a3, ROUNDS
    mv a2, a0
clean_then_byte:
    addi t0, t0, 0x3D
    sw t0, 8(a2)
    sb t0, 13(a2)
    lw t1, 256(a2)
    lw t2, 272(a2)
    lw t3, 288(a2)
    lw t4, 304(a2)
    add s1, s1, t1
    xor s1, s1, t2
    add s1, s1, t3
    xor s1, s1, t4
    addi a2, a2, 16
    addi a3, a3, -1
    bnez a3, clean_then_byte

# two word stores into word 0, halfword store into word 1 of a dirty line
    li a3, ROUNDS
    mv a2, a0
words_then_half:
    addi t0, t0, 0x3D
    sw t0, 0(a2)
    sw t0, 16(a2)
    sh t0, 6(a2)
    lw t1, 264(a2)
    lw t2, 280(a2)
    lw t3, 296(a2)
    add s1, s1, t1
    xor s1, s1, t2
    add s1, s1, t3
    addi a2, a2, 32
    andi a2, a2, 0x1F0
    add a2, a2, a0
    addi a3, a3, -1
    bnez a3, words_then_half

# word store, then byte stores into two other words
    li a3, ROUNDS
    mv a2, a0
word_then_bytes:
    addi t0, t0, 0x3D
    sw t0, 0(a2)
    sb t0, 5(a2)
    sb t0, 23(a2)
    lw t1, 256(a2)
    lw t2, 0(a2)
    lw t3, 272(a2)
    lw t4, 16(a2)
    add s1, s1, t1
    xor s1, s1, t2
    add s1, s1, t3
    xor s1, s1, t4
    addi a2, a2, 16
    andi a2, a2, 0x1F0
    add a2, a2, a0
    addi a3, a3, -1
    bnez a3, word_then_bytes

# word store with a load gap, then a halfword store
    li a3, ROUNDS
    mv a2, a0
gap_then_half:
    addi t0, t0, 0x3D
    sw t0, 8(a2)
    lw t1, 256(a2)
    sh t0, 2(a2)
    lw t2, 264(a2)
    lw t3, 280(a2)
    add s1, s1, t1
    xor s1, s1, t2
    add s1, s1, t3
    addi a2, a2, 16
    andi a2, a2, 0x1F0
    add a2, a2, a0
    addi a3, a3, -1
    bnez a3, gap_then_half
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
