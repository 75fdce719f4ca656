# load runs over a full dirty set while store misses allocate their lines
#
# Both ways of set 0x80 hold dirty lines (Q0 and Q1). Each round stores a word into a new line of
# another set and then loads Q0 and Q1 in runs of six, with one other instruction between runs,
# which gives the store's drain a cycle for its lookup. From the miss on, every load must be
# answered with a miss until the allocation has ended, because the allocation's tag and data
# accesses never wait for the port. A load on the port would send them to its own row in set 0x80,
# where either way holds the only copy of its data. The new lines, Q0 and Q1 are summed again at
# the end.
    .set ROUNDS, 8

start:
    la s0, begin_signature
    la a0, line_q0
    la a4, line_q1
    la a1, new_lines
    lw t1, 0(a0)
    lw t1, 0(a4)
    li t0, 0x5A5A0F01
    sw t0, 0(a0)
    li t0, 0x0F0F5A02
    sw t0, 4(a0)
    li t0, 0x3C3C0F03
    sw t0, 0(a4)
    li t0, 0x0F0F3C04
    sw t0, 4(a4)
    fence

    li a3, ROUNDS
    li s1, 0
    li t0, 0x13579BDF
round:
    addi t0, t0, 0x3D
    sw t0, 0(a1)
    .rept 12
    lw t1, 0(a0)
    lw t2, 4(a4)
    lw t3, 4(a0)
    lw t4, 0(a4)
    lw t5, 0(a0)
    lw t6, 4(a4)
    xor s1, s1, t1
    lw t1, 4(a0)
    lw t2, 0(a4)
    lw t3, 0(a0)
    lw t4, 4(a4)
    lw t5, 4(a0)
    lw t6, 0(a4)
    add s1, s1, t1
    .endr
    add s1, s1, t2
    xor s1, s1, t3
    add s1, s1, t4
    xor s1, s1, t5
    add s1, s1, t6
    addi a1, a1, 8
    addi a3, a3, -1
    bnez a3, round
    sw s1, 0(s0)

# new lines, Q0 and Q1 again
    fence
    la a1, new_lines
    li a3, ROUNDS
    li s1, 0
sum_lines:
    lw t1, 0(a1)
    lw t2, 4(a1)
    add s1, s1, t1
    xor s1, s1, t2
    addi a1, a1, 8
    addi a3, a3, -1
    bnez a3, sum_lines
    sw s1, 4(s0)
    lw t1, 0(a0)
    lw t2, 4(a0)
    xor t1, t1, t2
    sw t1, 8(s0)
    lw t1, 0(a4)
    lw t2, 4(a4)
    xor t1, t1, t2
    sw t1, 12(s0)

# evict the signature with two other lines of its set
    fence
    li t2, 2048
    add t3, s0, t2
    lw t6, 0(t3)
    lw t6, 8(t3)
    add t3, t3, t2
    lw t6, 0(t3)
    lw t6, 8(t3)
    ecall

    .org 0x1000
begin_signature:
    .zero 16
end_signature:
    .org 0x1400
line_q0:
    .word 0x11111111, 0x22222222
    .org 0x1800
    .zero 16
    .org 0x1C00
line_q1:
    .word 0x33333333, 0x44444444
    .org 0x2000
    .zero 16
    .org 0x2100
new_lines:
    .word 0x30000001, 0x30000002, 0x30000003, 0x30000004
    .word 0x30000005, 0x30000006, 0x30000007, 0x30000008
    .word 0x30000009, 0x3000000A, 0x3000000B, 0x3000000C
    .word 0x3000000D, 0x3000000E, 0x3000000F, 0x30000010
