# an instruction fill that replaces a line while the scrubber corrects one of its rows
#
# Lines X (0x100) and Y (0x1100) share instruction cache set 0x10, which nothing else uses. The
# first pass runs every delay once and fetches all other code and data lines. The second pass
# calls X once and Y twice between long ALU delays, and makes no other cache write before the
# signature. Delay d runs about 16 * (DELAY_d + 1) instructions in the second pass.
    .set DELAY_0, 94
    .set DELAY_1, 63
    .set DELAY_2, 13
    .set DELAY_3, 19

start:
    j main

    .org 0x100
line_x:
    addi s8, s8, 0x11
    ret

    .org 0x400
main:
    la s0, begin_signature
    li s2, 0
    li s3, 0

pass:
    li s8, 0
    li s9, 0
    li a0, DELAY_0
    and a0, a0, s3
    addi a0, a0, 1
    call delay
    beqz s2, after_x
    call line_x
after_x:
    li a0, DELAY_1
    and a0, a0, s3
    addi a0, a0, 1
    call delay
    beqz s2, after_first_y
    call line_y
after_first_y:
    li a0, DELAY_2
    and a0, a0, s3
    addi a0, a0, 1
    call delay
    beqz s2, after_second_y
    call line_y
after_second_y:
    li a0, DELAY_3
    and a0, a0, s3
    addi a0, a0, 1
    call delay

# results, then evict the signature line
    sw s8, 0(s0)
    sw s9, 4(s0)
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
    j pass
finish:
    ecall

    .align 4
delay:
    .rept 14
    addi t6, t6, 1
    .endr
    addi a0, a0, -1
    bnez a0, delay
    ret

    .org 0x800
begin_signature:
    .zero 8
end_signature:

    .org 0x1100
line_y:
    addi s9, s9, 0x55
    ret

# eviction lines at +4 KB and +6 KB
    .org 0x1800
    .zero 8
    .org 0x2000
    .zero 8
