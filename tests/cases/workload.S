# sustained store streams for the throughput figure, then forwarded loads and fetch misses
#
# each stream body is run twice: once to fill both caches, then through a start marker line that has
# never been fetched, so the instruction fill of that line shows on mem_addr when the measured pass
# begins. The end marker line is fetched right after it. Stream code sits in instruction cache lines
# 0x00-0xbe, the code in main in lines 0xc0-0xdf and the markers in lines 0xe3-0xf7, so nothing
# between the two markers misses.

    j main

# main, between the streams
    .org 0x0C00
main:
    li t0, 0x5A5A5A5A
    li t1, 0xA5A5A5A5
    li t2, 0x0F0F0F0F
    li t3, 0xF0F0F0F0
    li t4, 0x3C3C3C3C
    li t5, 0xC3C3C3C3
    li t6, 0x69966996
    li s1, 0x96699669
    li a0, 0x8000 + 1520
    li a1, 0x9000 + 760
    li a2, 0xA000 + 380

# the calls of a stream share one line, so the return from the stream never misses. The fence
# empties the hold buffer, whose warming stores can still be waiting for line fills.
    .align 4
    call word_stream
    fence
    call marker_start_word
    call marker_end_word

    .align 4
    call half_stream
    fence
    call marker_start_half
    call marker_end_half

    .align 4
    call byte_stream
    fence
    call marker_start_byte
    call marker_end_byte

    j after_streams

# word stream, 760 stores over 0x8000-0x8bdf
    .org 0x1000
word_stream:
    .set offset, -1520
    .rept 95
    sw t0, offset(a0)
    sw t1, offset + 4(a0)
    sw t2, offset + 8(a0)
    sw t3, offset + 12(a0)
    sw t4, offset + 16(a0)
    sw t5, offset + 20(a0)
    sw t6, offset + 24(a0)
    sw s1, offset + 28(a0)
    .set offset, offset + 32
    .endr
    ret

# halfword stream, 760 stores over 0x9000-0x95ef
    .org 0x2000
half_stream:
    .set offset, -760
    .rept 95
    sh t0, offset(a1)
    sh t1, offset + 2(a1)
    sh t2, offset + 4(a1)
    sh t3, offset + 6(a1)
    sh t4, offset + 8(a1)
    sh t5, offset + 10(a1)
    sh t6, offset + 12(a1)
    sh s1, offset + 14(a1)
    .set offset, offset + 16
    .endr
    ret

# byte stream, 760 stores over 0xa000-0xa2f7
    .org 0x3000
byte_stream:
    .set offset, -380
    .rept 95
    sb t0, offset(a2)
    sb t1, offset + 1(a2)
    sb t2, offset + 2(a2)
    sb t3, offset + 3(a2)
    sb t4, offset + 4(a2)
    sb t5, offset + 5(a2)
    sb t6, offset + 6(a2)
    sb s1, offset + 7(a2)
    .set offset, offset + 8
    .endr
    ret

# marker lines, each behind three lines that are never executed
    .org 0x4E30
marker_start_word:
    j word_stream
    .org 0x4E70
marker_end_word:
    ret
    .org 0x4EB0
marker_start_half:
    j half_stream
    .org 0x4EF0
marker_end_half:
    ret
    .org 0x4F30
marker_start_byte:
    j byte_stream
    .org 0x4F70
marker_end_byte:
    ret

    .org 0x5000
after_streams:
    la s0, begin_signature

# buffer sums
    li t3, 0
    li t4, 0x8000
    li t5, 0x8000 + 3040
word_sum:
    lw t1, 0(t4)
    add t3, t3, t1
    addi t4, t4, 4
    bltu t4, t5, word_sum
    sw t3, 0(s0)
    addi s0, s0, 4
    li t3, 0
    li t4, 0x9000
    li t5, 0x9000 + 1520
half_sum:
    lw t1, 0(t4)
    add t3, t3, t1
    addi t4, t4, 4
    bltu t4, t5, half_sum
    sw t3, 0(s0)
    addi s0, s0, 4
    li t3, 0
    li t4, 0xA000
    li t5, 0xA000 + 760
byte_sum:
    lw t1, 0(t4)
    xor t3, t3, t1
    slli t6, t3, 1
    srli t3, t3, 31
    or t3, t3, t6
    addi t4, t4, 4
    bltu t4, t5, byte_sum
    sw t3, 0(s0)
    addi s0, s0, 4

# forwarded loads
    la a3, forward_area
    li t0, 0x01234567
    li t2, 0
    li t5, 200
forward:
    andi t1, t5, 28
    add t4, a3, t1
    sw t0, 0(t4)
    lw t1, 0(t4)
    add t2, t2, t1
    sb t5, 1(t4)
    lbu t1, 1(t4)
    add t2, t2, t1
    lw t1, 0(t4)
    xor t2, t2, t1
    sh t2, 32(t4)
    lh t1, 32(t4)
    add t2, t2, t1
    addi t0, t0, 0x135
    addi t5, t5, -1
    bnez t5, forward
    sw t2, 0(s0)
    addi s0, s0, 4

# fetch block larger than the instruction cache, run twice
    li t3, 1
    li t4, 3
    call fetch_block
    call fetch_block
    sw t3, 0(s0)
    addi s0, s0, 4
    sw t4, 0(s0)
    addi s0, s0, 4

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

    .org 0x5400
fetch_block:
    .rept 550
    add t3, t3, t4
    xor t4, t4, t3
    .endr
    ret

# data
    .org 0x8000
    .zero 3040
    .org 0x9000
    .zero 1520
    .org 0xA000
    .zero 760
    .org 0xA800
forward_area:
    .zero 64

    .org 0xB000
begin_signature:
    .zero 64
end_signature:
    .org 0xB000 + 4096
    .zero 2048 + 64
