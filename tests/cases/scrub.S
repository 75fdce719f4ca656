# single accesses to fresh cache lines, separated by ALU delays, for injection into the caches
#
# main runs twice. The first pass has one-iteration delays and skips the accesses, so that every line
# of main, the delay and the end is in the instruction cache before the first delay of the second
# pass. From then on only the marked accesses write either cache, until the signature is stored.

    .set DELAY_3000, 188
    .set DELAY_2000, 125
    .set DELAY_8000, 500

start:
    la s0, begin_signature
    li s2, 0
    li s3, 0
    la a3, data_a3
    la a4, data_a4
    la a5, data_a5

phases:
    li a0, DELAY_3000
    and a0, a0, s3
    addi a0, a0, 1
    call delay
    beqz s2, skip_a1
    call code_a1
skip_a1:
    li a0, DELAY_2000
    and a0, a0, s3
    addi a0, a0, 1
    call delay
    beqz s2, skip_a2
    call code_a2
skip_a2:
    li a0, DELAY_2000
    and a0, a0, s3
    addi a0, a0, 1
    call delay
    beqz s2, skip_a3
    lw s4, 0(a3)
skip_a3:
    li a0, DELAY_2000
    and a0, a0, s3
    addi a0, a0, 1
    call delay
    beqz s2, skip_a4
    lw s5, 4(a4)
skip_a4:
    li a0, DELAY_8000
    and a0, a0, s3
    addi a0, a0, 1
    call delay
    beqz s2, skip_a5
    lw s6, 0(a5)
    lw s7, 0(a5)
skip_a5:
    li a0, DELAY_2000
    and a0, a0, s3
    addi a0, a0, 1
    call delay
    beqz s2, skip_a6
    call code_a6
skip_a6:

# results
    sw s4, 0(s0)
    sw s5, 4(s0)
    sw s6, 8(s0)
    sw s7, 12(s0)
    sw s8, 16(s0)
    sw s9, 20(s0)
    sw s10, 24(s0)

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

# code lines fetched once each, behind lines that are never executed
    .org 0x800
code_a1:
    li s8, 0xA1
    ret
    .org 0x900
code_a2:
    li s9, 0xA2
    ret
    .org 0xA00
code_a6:
    li s10, 0x5C5C
    ret

    .org 0x1000
begin_signature:
    .zero 32
end_signature:
    .org 0x1000 + 4096
    .zero 2048 + 32

# data lines in three sets that nothing else uses
    .org 0x3200
data_a3:
    .word 0x5C000003, 0x5C000033
    .org 0x3408
data_a4:
    .word 0x5C000004, 0x5C000044
    .org 0x3610
data_a5:
    .word 0x5C000005, 0x5C000055
