# fence with held stores, then loads of the stored words

start:
    la a0, data
    li t0, 0x10203040
    li t1, 0xA1
    sw t0, 0(a0)
    sb t1, 1(a0)
    sw t0, 4(a0)
    sh t1, 6(a0)
    sb t1, 8(a0)
    sb t1, 9(a0)
    sb t1, 10(a0)
    sb t1, 11(a0)
    fence
    lw t2, 0(a0)
    lw t3, 4(a0)
    lw t4, 8(a0)
    la s0, begin_signature
    sw t2, 0(s0)
    sw t3, 4(s0)
    sw t4, 8(s0)
    fence
    fence
    li t3, 20
store_fence:
    sw t3, 12(s0)
    fence
    lw t2, 12(s0)
    add t4, t4, t2
    addi t3, t3, -1
    bnez t3, store_fence
    sw t4, 16(s0)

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

    .align 4
data:
    .zero 16

    .org 0x800
begin_signature:
    .zero 32
end_signature:
    .org 0x800 + 4096
    .zero 2048 + 32
