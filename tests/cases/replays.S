# a long loop of word and halfword accesses that all hit after the first pass
#
# The bench arms one repeat fault after another while the loop runs, so every store is a sw or an sh
# at offset 8, whose lanes include bit 8. The instructions after the loop branch are never loads or
# stores, so no access on a wrong path takes a fault.
    .set ITERATIONS, 4500

start:
    la a0, data
    li s1, 0
    li s3, ITERATIONS
    li s4, 0xF0
    j loop

    .align 4
loop:
    lw t0, 0(a0)
    addi t0, t0, 1
    sw t0, 0(a0)
    lbu t1, 5(a0)
    add s1, s1, t1
    sh t0, 8(a0)
    lw t2, 8(a0)
    xor s1, s1, t2
    sw s1, 12(a0)
    addi t4, a0, 16
    la a0, data
    and t4, t4, s4
    add a0, a0, t4
    addi s3, s3, -1
    bnez s3, loop
    addi zero, zero, 0
    addi zero, zero, 0
    addi zero, zero, 0
    addi zero, zero, 0

# results
    la s0, begin_signature
    sw s1, 0(s0)
    sw s3, 4(s0)
    fence
    la t0, begin_signature
    li t1, 4096
    add t2, t0, t1
    lw t3, 0(t2)
    li t1, 6144
    add t2, t0, t1
    lw t3, 0(t2)
    ecall

    .org 0x400
data:
    .rept 64
    .word 0x01020304
    .endr

    .org 0x800
begin_signature:
    .zero 8
end_signature:

    .org 0x1800
    .zero 8
    .org 0x2000
    .zero 8
