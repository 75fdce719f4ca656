# a corrected instruction row at a known place in the scrub walk, and its line used again after
#
# Line L (0x40) is word 0 of instruction cache row 4, the fifth row that the walk reads after a
# reset. Line M (0x1050, row 5) is filled after L with another tag. The first pass fetches every
# other line. The second pass calls L, then M, waits about 16 * (DELAY_1 + 1) instructions while
# the scrubber reaches row 4, and calls L again.
    .set DELAY_0, 94
    .set DELAY_1, 699
    .set DELAY_2, 13

start:
    j main

    .org 0x40
line_l:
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
    beqz s2, after_first_l
    call line_l
    li a0, 4
    call delay
    call line_m
after_first_l:
    li a0, DELAY_1
    and a0, a0, s3
    addi a0, a0, 1
    call delay
    beqz s2, after_second_l
    call line_l
after_second_l:
    li a0, DELAY_2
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

    .org 0x1050
line_m:
    addi s9, s9, 0x55
    ret

# eviction lines at +4 KB and +6 KB
    .org 0x1800
    .zero 8
    .org 0x2000
    .zero 8
