# data cache check-bit errors met by drains and by load misses, each after a delay
#
# main runs twice. The first pass has one-iteration delays and skips the accesses, so that every
# code line is in the instruction cache before the second pass. From then on only the marked
# accesses write the data cache, and the bench arms one fault before each of them. Each line
# sits in a set of its own, and its conflict lines are 2 KB and 4 KB above it.

    .set DELAY_2000, 125
    .set DELAY_3000, 188

start:
    la s0, begin_signature
    li s2, 0
    li s3, 0
    la a1, line_a
    la a2, line_b
    la a3, line_c
    la a4, line_d
    la a5, line_e
    li t0, 0x3C3C0A0A

phases:
    li a0, DELAY_3000
    and a0, a0, s3
    addi a0, a0, 1
    call delay
    beqz s2, skip_a

# tag written by a store's fill with a single error, read by the repeated drain
    sw t0, 0(a1)
    fence
    lw s4, 0(a1)
    lw s5, 4(a1)
skip_a:
    li a0, DELAY_2000
    and a0, a0, s3
    addi a0, a0, 1
    call delay
    beqz s2, skip_b

# byte store merged over a word whose check bits read as an error at d[20]
    sb t0, 0(a2)
    fence
    lw s6, 0(a2)
skip_b:
    li a0, DELAY_2000
    and a0, a0, s3
    addi a0, a0, 1
    call delay
    beqz s2, skip_c

# byte store into a clean line whose fill took a double error
    sb t0, 1(a3)
    fence
    lw s7, 0(a3)
skip_c:
    li a0, DELAY_2000
    and a0, a0, s3
    addi a0, a0, 1
    call delay
    beqz s2, skip_d

# dirty line whose tag takes a single error, evicted by two load misses in its set
    lw t1, 0(a4)
    li a0, DELAY_2000
    call delay
    sw t0, 4(a4)
    fence
    li a0, DELAY_2000
    call delay
    li t2, 2048
    add t3, a4, t2
    lw t1, 0(t3)
    add t3, t3, t2
    lw t1, 0(t3)
    lw s8, 4(a4)
skip_d:
    li a0, DELAY_2000
    and a0, a0, s3
    addi a0, a0, 1
    call delay
    beqz s2, skip_e

# dirty word with a single error, written back by the eviction
    lw t1, 0(a5)
    li a0, DELAY_2000
    call delay
    sw t0, 4(a5)
    fence
    li a0, DELAY_2000
    call delay
    li t2, 2048
    add t3, a5, t2
    lw t1, 0(t3)
    add t3, t3, t2
    lw t1, 0(t3)
    lw s9, 4(a5)
skip_e:

# results
    sw s4, 0(s0)
    sw s5, 4(s0)
    sw s6, 8(s0)
    sw s7, 12(s0)
    sw s8, 16(s0)
    sw s9, 20(s0)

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
    bnez s2, finish
    li s2, 1
    li s3, -1
    j phases
finish:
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

# signature in sets 0x00 to 0x02, its eviction lines 2 KB and 4 KB above
    .org 0x1000
begin_signature:
    .zero 24
end_signature:
    .org 0x1800
    .zero 24
    .org 0x2000
    .zero 24

# lines in sets 0x40 to 0x60, with their conflict lines
    .org 0x3200
line_a:
    .word 0x5E00000A, 0x5E0000AA
    .org 0x3240
line_b:
    .word 0x5E00000B, 0x5E0000BB
    .org 0x3280
line_c:
    .word 0x5E00000C, 0x5E0000CC
    .org 0x32C0
line_d:
    .word 0x5E00000D, 0x5E0000DD
    .org 0x3300
line_e:
    .word 0x5E00000E, 0x5E0000EE
    .org 0x3A00
    .zero 0x108
    .org 0x4200
    .zero 0x108
