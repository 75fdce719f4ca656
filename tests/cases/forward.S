# loads against held stores, results in the signature

start:
    la s0, begin_signature
    la a0, buffer

# sw then lw of the same word
    li t0, 0x1000
    li t2, 0
    li t3, 32
store_load:
    sw t0, 0(a0)
    lw t1, 0(a0)
    add t2, t2, t1
    addi t0, t0, 0x123
    addi t3, t3, -1
    bnez t3, store_load
    sw t2, 0(s0)
    addi s0, s0, 4

# two stores to one word, then the load
    li t0, 0x55
    li t2, 0
    li t3, 16
store_store_load:
    sw t0, 4(a0)
    addi t4, t0, 7
    sw t4, 4(a0)
    lw t1, 4(a0)
    add t2, t2, t1
    slli t0, t0, 1
    addi t3, t3, -1
    bnez t3, store_store_load
    sw t2, 0(s0)
    addi s0, s0, 4

# two stores to different words, then loads of both
    li t0, 0x01020304
    li t4, 0x0A0B0C0D
    sw t0, 8(a0)
    sw t4, 12(a0)
    lw t1, 8(a0)
    lw t5, 12(a0)
    sw t1, 0(s0)
    addi s0, s0, 4
    sw t5, 0(s0)
    addi s0, s0, 4

# counter in memory, load, increment, store
    sw zero, 16(a0)
    li t3, 48
increment:
    lw t1, 16(a0)
    addi t1, t1, 3
    sw t1, 16(a0)
    addi t3, t3, -1
    bnez t3, increment
    lw t1, 16(a0)
    sw t1, 0(s0)
    addi s0, s0, 4

# two counters, interleaved
    sw zero, 20(a0)
    sw zero, 24(a0)
    li t3, 24
increment_pair:
    lw t1, 20(a0)
    lw t4, 24(a0)
    addi t1, t1, 1
    addi t4, t4, -1
    sw t1, 20(a0)
    sw t4, 24(a0)
    addi t3, t3, -1
    bnez t3, increment_pair
    lw t1, 20(a0)
    lw t4, 24(a0)
    sw t1, 0(s0)
    addi s0, s0, 4
    sw t4, 0(s0)
    addi s0, s0, 4

# byte store, then a load of another byte
    li t0, 0x11223344
    sw t0, 32(a0)
    fence
    li t1, 0xA5
    sb t1, 32(a0)
    lbu t2, 33(a0)
    lbu t4, 32(a0)
    lb t5, 32(a0)
    sw t2, 0(s0)
    addi s0, s0, 4
    sw t4, 0(s0)
    addi s0, s0, 4
    sw t5, 0(s0)
    addi s0, s0, 4

# byte store, then a word load merged over the cache word
    li t0, 0x55667788
    sw t0, 36(a0)
    fence
    li t1, 0xEE
    sb t1, 38(a0)
    lw t2, 36(a0)
    sw t2, 0(s0)
    addi s0, s0, 4
    li t1, 0xBBCC
    sh t1, 36(a0)
    lw t2, 36(a0)
    sw t2, 0(s0)
    addi s0, s0, 4

# two byte stores, then a halfword load over both
    li t0, 0x99AABBCC
    sw t0, 40(a0)
    fence
    li t1, 0x81
    li t4, 0xF2
    sb t1, 40(a0)
    sb t4, 41(a0)
    lh t2, 40(a0)
    lhu t5, 42(a0)
    sw t2, 0(s0)
    addi s0, s0, 4
    sw t5, 0(s0)
    addi s0, s0, 4

# two byte stores to one byte, then a load of that byte
    li t1, 0x12
    li t4, 0x34
    sb t1, 43(a0)
    sb t4, 43(a0)
    lbu t2, 43(a0)
    lw t5, 40(a0)
    sw t2, 0(s0)
    addi s0, s0, 4
    sw t5, 0(s0)
    addi s0, s0, 4

# byte stores alternating between two cached words
    lw t0, 48(a0)
    lw t0, 56(a0)
    li t1, 0x10
    li t2, 0x20
    li t4, 0x30
    li t5, 0x40
    sb t1, 48(a0)
    sb t2, 56(a0)
    sb t4, 49(a0)
    sb t5, 57(a0)
    sb t2, 50(a0)
    sb t1, 58(a0)
    sb t5, 51(a0)
    sb t4, 59(a0)
    sb t4, 48(a0)
    sb t5, 56(a0)
    sh t1, 50(a0)
    sh t2, 58(a0)
    lw t1, 48(a0)
    lw t2, 56(a0)
    sw t1, 0(s0)
    addi s0, s0, 4
    sw t2, 0(s0)
    addi s0, s0, 4

# the same with the words in one line
    li t1, 0x61
    li t2, 0x62
    li t4, 0x63
    li t5, 0x64
    sb t1, 64(a0)
    sb t2, 68(a0)
    sb t4, 65(a0)
    sb t5, 69(a0)
    sb t1, 66(a0)
    sb t2, 70(a0)
    sb t4, 67(a0)
    sb t5, 71(a0)
    sb t5, 64(a0)
    lw t1, 64(a0)
    lw t2, 68(a0)
    sw t1, 0(s0)
    addi s0, s0, 4
    sw t2, 0(s0)
    addi s0, s0, 4

# forwarded byte and halfword loads in a loop
    li t0, 0
    li t3, 40
    li t6, 0
byte_loop:
    andi t1, t3, 7
    add t1, t1, a0
    sb t3, 80(t1)
    lbu t2, 80(t1)
    add t6, t6, t2
    andi t5, t3, 6
    add t5, t5, a0
    sh t3, 88(t5)
    lh t2, 88(t5)
    add t6, t6, t2
    addi t3, t3, -1
    bnez t3, byte_loop
    sw t6, 0(s0)
    addi s0, s0, 4

# buffer contents at the end
    fence
    li t3, 26
    mv t1, a0
copy:
    lw t2, 0(t1)
    sw t2, 0(s0)
    addi s0, s0, 4
    addi t1, t1, 4
    addi t3, t3, -1
    bnez t3, copy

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
buffer:
    .zero 128

    .org 0x1000
begin_signature:
    .zero 256
end_signature:
    .org 0x1000 + 4096
    .zero 2048 + 256
