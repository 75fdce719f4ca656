# loads of the bytes that a held store writes, issued 0 to 10 instructions after it
#
# The store's repeat fires once issue frees a cycle, so one of the gaps puts the load's hold-buffer
# match in the cycle in which the store's verification ends. Each gap runs a word store and load
# four times, then a byte store and load four times, with new data each time, and the sums go to
# the signature.

start:
    la s0, begin_signature
    la a0, buffer
    sw zero, 0(a0)
    sw zero, 4(a0)
    fence

# gap 0
    li t0, 0x11110000
    addi t0, t0, 81
    li t2, 0
    li t3, 4
word_gap_0:
    sw t0, 0(a0)
    lw t1, 0(a0)
    add t2, t2, t1
    addi t0, t0, 0x345
    addi t3, t3, -1
    bnez t3, word_gap_0
    li t3, 4
byte_gap_0:
    sb t0, 6(a0)
    lbu t1, 6(a0)
    add t2, t2, t1
    addi t0, t0, 0x17
    addi t3, t3, -1
    bnez t3, byte_gap_0
    sw t2, 0(s0)

# gap 1
    li t0, 0x11110000
    addi t0, t0, 162
    li t2, 0
    li t3, 4
word_gap_1:
    sw t0, 0(a0)
    .rept 1
    nop
    .endr
    lw t1, 0(a0)
    add t2, t2, t1
    addi t0, t0, 0x345
    addi t3, t3, -1
    bnez t3, word_gap_1
    li t3, 4
byte_gap_1:
    sb t0, 6(a0)
    .rept 1
    nop
    .endr
    lbu t1, 6(a0)
    add t2, t2, t1
    addi t0, t0, 0x17
    addi t3, t3, -1
    bnez t3, byte_gap_1
    sw t2, 4(s0)

# gap 2
    li t0, 0x11110000
    addi t0, t0, 243
    li t2, 0
    li t3, 4
word_gap_2:
    sw t0, 0(a0)
    .rept 2
    nop
    .endr
    lw t1, 0(a0)
    add t2, t2, t1
    addi t0, t0, 0x345
    addi t3, t3, -1
    bnez t3, word_gap_2
    li t3, 4
byte_gap_2:
    sb t0, 6(a0)
    .rept 2
    nop
    .endr
    lbu t1, 6(a0)
    add t2, t2, t1
    addi t0, t0, 0x17
    addi t3, t3, -1
    bnez t3, byte_gap_2
    sw t2, 8(s0)

# gap 3
    li t0, 0x11110000
    addi t0, t0, 324
    li t2, 0
    li t3, 4
word_gap_3:
    sw t0, 0(a0)
    .rept 3
    nop
    .endr
    lw t1, 0(a0)
    add t2, t2, t1
    addi t0, t0, 0x345
    addi t3, t3, -1
    bnez t3, word_gap_3
    li t3, 4
byte_gap_3:
    sb t0, 6(a0)
    .rept 3
    nop
    .endr
    lbu t1, 6(a0)
    add t2, t2, t1
    addi t0, t0, 0x17
    addi t3, t3, -1
    bnez t3, byte_gap_3
    sw t2, 12(s0)

# gap 4
    li t0, 0x11110000
    addi t0, t0, 405
    li t2, 0
    li t3, 4
word_gap_4:
    sw t0, 0(a0)
    .rept 4
    nop
    .endr
    lw t1, 0(a0)
    add t2, t2, t1
    addi t0, t0, 0x345
    addi t3, t3, -1
    bnez t3, word_gap_4
    li t3, 4
byte_gap_4:
    sb t0, 6(a0)
    .rept 4
    nop
    .endr
    lbu t1, 6(a0)
    add t2, t2, t1
    addi t0, t0, 0x17
    addi t3, t3, -1
    bnez t3, byte_gap_4
    sw t2, 16(s0)

# gap 5
    li t0, 0x11110000
    addi t0, t0, 486
    li t2, 0
    li t3, 4
word_gap_5:
    sw t0, 0(a0)
    .rept 5
    nop
    .endr
    lw t1, 0(a0)
    add t2, t2, t1
    addi t0, t0, 0x345
    addi t3, t3, -1
    bnez t3, word_gap_5
    li t3, 4
byte_gap_5:
    sb t0, 6(a0)
    .rept 5
    nop
    .endr
    lbu t1, 6(a0)
    add t2, t2, t1
    addi t0, t0, 0x17
    addi t3, t3, -1
    bnez t3, byte_gap_5
    sw t2, 20(s0)

# gap 6
    li t0, 0x11110000
    addi t0, t0, 567
    li t2, 0
    li t3, 4
word_gap_6:
    sw t0, 0(a0)
    .rept 6
    nop
    .endr
    lw t1, 0(a0)
    add t2, t2, t1
    addi t0, t0, 0x345
    addi t3, t3, -1
    bnez t3, word_gap_6
    li t3, 4
byte_gap_6:
    sb t0, 6(a0)
    .rept 6
    nop
    .endr
    lbu t1, 6(a0)
    add t2, t2, t1
    addi t0, t0, 0x17
    addi t3, t3, -1
    bnez t3, byte_gap_6
    sw t2, 24(s0)

# gap 7
    li t0, 0x11110000
    addi t0, t0, 648
    li t2, 0
    li t3, 4
word_gap_7:
    sw t0, 0(a0)
    .rept 7
    nop
    .endr
    lw t1, 0(a0)
    add t2, t2, t1
    addi t0, t0, 0x345
    addi t3, t3, -1
    bnez t3, word_gap_7
    li t3, 4
byte_gap_7:
    sb t0, 6(a0)
    .rept 7
    nop
    .endr
    lbu t1, 6(a0)
    add t2, t2, t1
    addi t0, t0, 0x17
    addi t3, t3, -1
    bnez t3, byte_gap_7
    sw t2, 28(s0)

# gap 8
    li t0, 0x11110000
    addi t0, t0, 729
    li t2, 0
    li t3, 4
word_gap_8:
    sw t0, 0(a0)
    .rept 8
    nop
    .endr
    lw t1, 0(a0)
    add t2, t2, t1
    addi t0, t0, 0x345
    addi t3, t3, -1
    bnez t3, word_gap_8
    li t3, 4
byte_gap_8:
    sb t0, 6(a0)
    .rept 8
    nop
    .endr
    lbu t1, 6(a0)
    add t2, t2, t1
    addi t0, t0, 0x17
    addi t3, t3, -1
    bnez t3, byte_gap_8
    sw t2, 32(s0)

# gap 9
    li t0, 0x11110000
    addi t0, t0, 810
    li t2, 0
    li t3, 4
word_gap_9:
    sw t0, 0(a0)
    .rept 9
    nop
    .endr
    lw t1, 0(a0)
    add t2, t2, t1
    addi t0, t0, 0x345
    addi t3, t3, -1
    bnez t3, word_gap_9
    li t3, 4
byte_gap_9:
    sb t0, 6(a0)
    .rept 9
    nop
    .endr
    lbu t1, 6(a0)
    add t2, t2, t1
    addi t0, t0, 0x17
    addi t3, t3, -1
    bnez t3, byte_gap_9
    sw t2, 36(s0)

# gap 10
    li t0, 0x11110000
    addi t0, t0, 891
    li t2, 0
    li t3, 4
word_gap_10:
    sw t0, 0(a0)
    .rept 10
    nop
    .endr
    lw t1, 0(a0)
    add t2, t2, t1
    addi t0, t0, 0x345
    addi t3, t3, -1
    bnez t3, word_gap_10
    li t3, 4
byte_gap_10:
    sb t0, 6(a0)
    .rept 10
    nop
    .endr
    lbu t1, 6(a0)
    add t2, t2, t1
    addi t0, t0, 0x17
    addi t3, t3, -1
    bnez t3, byte_gap_10
    sw t2, 40(s0)

# evict the signature with two other lines of each set
    fence
    la t4, begin_signature
    la t5, end_signature
    li t2, 2048
evict:
    add t3, t4, t2
    lw t6, 0(t3)
    add t3, t3, t2
    lw t6, 0(t3)
    addi t4, t4, 8
    bltu t4, t5, evict
    ecall

    .org 0x1000
begin_signature:
    .zero 48
end_signature:
    .org 0x1200
buffer:
    .word 0, 0
    .org 0x1800
    .zero 48
    .org 0x2000
    .zero 48
