# every RV32I instruction, results recorded in order in the signature

start:
    la s0, begin_signature

# upper immediates
    lui t0, 0x12345
    sw t0, 0(s0)
    addi s0, s0, 4
    lui t0, 0xFFFFF
    sw t0, 0(s0)
    addi s0, s0, 4
here:
    auipc t0, 0
    la t1, here
    sub t0, t0, t1
    sw t0, 0(s0)
    addi s0, s0, 4
    auipc t0, 0x80000
    sw t0, 0(s0)
    addi s0, s0, 4

# register-register
    li a1, 0x7FFFFFFF
    li a2, 1
    li a3, -1
    li a4, 0x80000000
    li a5, 0x12345678
    li a6, 0xF0F0A5A5
    add t0, a1, a2
    sw t0, 0(s0)
    addi s0, s0, 4
    add t0, a3, a3
    sw t0, 0(s0)
    addi s0, s0, 4
    sub t0, zero, a2
    sw t0, 0(s0)
    addi s0, s0, 4
    sub t0, a4, a2
    sw t0, 0(s0)
    addi s0, s0, 4
    li t2, 31
    sll t0, a2, t2
    sw t0, 0(s0)
    addi s0, s0, 4
    li t2, 33
    sll t0, a5, t2
    sw t0, 0(s0)
    addi s0, s0, 4
    slt t0, a3, a2
    sw t0, 0(s0)
    addi s0, s0, 4
    slt t0, a2, a3
    sw t0, 0(s0)
    addi s0, s0, 4
    slt t0, a4, a1
    sw t0, 0(s0)
    addi s0, s0, 4
    sltu t0, a3, a2
    sw t0, 0(s0)
    addi s0, s0, 4
    sltu t0, a2, a3
    sw t0, 0(s0)
    addi s0, s0, 4
    sltu t0, a2, a2
    sw t0, 0(s0)
    addi s0, s0, 4
    xor t0, a5, a6
    sw t0, 0(s0)
    addi s0, s0, 4
    li t2, 31
    srl t0, a4, t2
    sw t0, 0(s0)
    addi s0, s0, 4
    li t2, 0x3F
    srl t0, a6, t2
    sw t0, 0(s0)
    addi s0, s0, 4
    li t2, 4
    srl t0, a6, t2
    sw t0, 0(s0)
    addi s0, s0, 4
    sra t0, a4, t2
    sw t0, 0(s0)
    addi s0, s0, 4
    sra t0, a5, t2
    sw t0, 0(s0)
    addi s0, s0, 4
    li t2, 0xFFFFFFE1
    sra t0, a6, t2
    sw t0, 0(s0)
    addi s0, s0, 4
    or t0, a5, a6
    sw t0, 0(s0)
    addi s0, s0, 4
    and t0, a5, a6
    sw t0, 0(s0)
    addi s0, s0, 4

# register-immediate
    addi t0, a1, 2047
    sw t0, 0(s0)
    addi s0, s0, 4
    addi t0, zero, -2048
    sw t0, 0(s0)
    addi s0, s0, 4
    addi t0, a2, -2
    sw t0, 0(s0)
    addi s0, s0, 4
    slti t0, a3, 0
    sw t0, 0(s0)
    addi s0, s0, 4
    slti t0, a2, -2048
    sw t0, 0(s0)
    addi s0, s0, 4
    slti t0, a4, 2047
    sw t0, 0(s0)
    addi s0, s0, 4
    sltiu t0, zero, -1
    sw t0, 0(s0)
    addi s0, s0, 4
    sltiu t0, a3, -1
    sw t0, 0(s0)
    addi s0, s0, 4
    sltiu t0, a2, 1
    sw t0, 0(s0)
    addi s0, s0, 4
    xori t0, a5, -1
    sw t0, 0(s0)
    addi s0, s0, 4
    xori t0, a6, 0x5A5
    sw t0, 0(s0)
    addi s0, s0, 4
    ori t0, a5, -2048
    sw t0, 0(s0)
    addi s0, s0, 4
    ori t0, a4, 0x7FF
    sw t0, 0(s0)
    addi s0, s0, 4
    andi t0, a6, -16
    sw t0, 0(s0)
    addi s0, s0, 4
    andi t0, a5, 0x0F0
    sw t0, 0(s0)
    addi s0, s0, 4
    slli t0, a2, 31
    sw t0, 0(s0)
    addi s0, s0, 4
    slli t0, a5, 4
    sw t0, 0(s0)
    addi s0, s0, 4
    srli t0, a3, 1
    sw t0, 0(s0)
    addi s0, s0, 4
    srli t0, a6, 31
    sw t0, 0(s0)
    addi s0, s0, 4
    srai t0, a4, 31
    sw t0, 0(s0)
    addi s0, s0, 4
    srai t0, a6, 8
    sw t0, 0(s0)
    addi s0, s0, 4
    srai t0, a5, 0
    sw t0, 0(s0)
    addi s0, s0, 4

# x0 never changes
    addi zero, zero, 5
    lui zero, 0x12345
    add zero, a5, a6
    la t1, load_table
    lw zero, 0(t1)
    jal zero, zero_jump
    addi t0, zero, 1
zero_jump:
    sw zero, 0(s0)
    addi s0, s0, 4
    add t0, zero, zero
    sw t0, 0(s0)
    addi s0, s0, 4

# branches, taken and not taken
    li t1, 0
    li t2, 0
    li a1, 5
    li a2, 5
    li a3, -1
    li a4, 1
    beq a1, a2, beq_taken
    ori t1, t1, 0x001
beq_taken:
    beq a1, a4, beq_wrong
    ori t1, t1, 0x002
beq_wrong:
    bne a1, a4, bne_taken
    ori t1, t1, 0x004
bne_taken:
    bne a1, a2, bne_wrong
    ori t1, t1, 0x008
bne_wrong:
    blt a3, a4, blt_taken
    ori t1, t1, 0x010
blt_taken:
    blt a4, a3, blt_wrong
    ori t1, t1, 0x020
blt_wrong:
    bge a4, a3, bge_taken
    ori t1, t1, 0x040
bge_taken:
    bge a3, a4, bge_wrong
    ori t1, t1, 0x080
bge_wrong:
    bge a1, a2, bge_equal
    ori t1, t1, 0x100
bge_equal:
    bltu a4, a3, bltu_taken
    ori t1, t1, 0x200
bltu_taken:
    bltu a3, a4, bltu_wrong
    ori t1, t1, 0x400
bltu_wrong:
    bgeu a3, a4, bgeu_taken
    ori t2, t2, 0x001
bgeu_taken:
    bgeu a4, a3, bgeu_wrong
    ori t2, t2, 0x002
bgeu_wrong:
    bgeu a1, a2, bgeu_equal
    ori t2, t2, 0x004
bgeu_equal:
    sw t1, 0(s0)
    addi s0, s0, 4
    sw t2, 0(s0)
    addi s0, s0, 4

# backward branches in a loop
    li t0, 0
    li t1, 7
backward:
    addi t0, t0, 3
    addi t1, t1, -1
    bnez t1, backward
    sw t0, 0(s0)
    addi s0, s0, 4
    li t0, 0
    li t1, -4
backward_signed:
    addi t0, t0, 1
    addi t1, t1, 1
    blt t1, zero, backward_signed
    sw t0, 0(s0)
    addi s0, s0, 4

# jumps and links
    jal ra, jal_target
jal_return:
    la t1, jal_return
    sub t0, ra, t1
    sw t0, 0(s0)
    addi s0, s0, 4
    la t0, jalr_target
    jalr ra, 4(t0)
jalr_return:
    la t1, jalr_return
    sub t0, ra, t1
    sw t0, 0(s0)
    addi s0, s0, 4
    sw a7, 0(s0)
    addi s0, s0, 4
    la t0, jalr_odd_target
    addi t0, t0, 1
    jalr t0, 0(t0)
jalr_same:
    la t1, jalr_same
    sub t0, t0, t1
    sw t0, 0(s0)
    addi s0, s0, 4
    sw a7, 0(s0)
    addi s0, s0, 4
    la t0, jalr_zero_target + 16
    jalr zero, -16(t0)
jalr_zero:
    j jumps_done
jal_target:
    li a7, 0x111
    ret
jalr_target:
    li a7, 0x222
    li a7, 0x333
    ret
jalr_odd_target:
    li a7, 0x444
    jr t0
jalr_zero_target:
    li a7, 0x666
    j jalr_zero
jumps_done:
    sw a7, 0(s0)
    addi s0, s0, 4

# loads, every width and sign
    la a0, load_table
    lb t0, 0(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lb t0, 1(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lb t0, 2(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lb t0, 3(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lbu t0, 1(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lbu t0, 3(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lh t0, 0(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lh t0, 2(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lh t0, 4(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lh t0, 6(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lhu t0, 2(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lhu t0, 6(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lw t0, 4(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    addi a1, a0, 12
    lw t0, -12(a1)
    sw t0, 0(s0)
    addi s0, s0, 4
    lbu t0, -5(a1)
    sw t0, 0(s0)
    addi s0, s0, 4

# stores, every width and byte position
    la a0, store_area
    li a1, 0x12345678
    li a2, 0x9ABCDEF0
    sb a1, 0(a0)
    sb a2, 5(a0)
    sb a1, 10(a0)
    sb a2, 15(a0)
    sh a2, 16(a0)
    sh a1, 22(a0)
    sw a2, 24(a0)
    addi a3, a0, 32
    sw a1, -4(a3)
    sh a2, -6(a3)
    sb a1, -7(a3)
    fence
    lw t0, 0(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lw t0, 4(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lw t0, 8(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lw t0, 12(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lw t0, 16(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lw t0, 20(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lw t0, 24(a0)
    sw t0, 0(s0)
    addi s0, s0, 4
    lw t0, 28(a0)
    sw t0, 0(s0)
    addi s0, s0, 4

# dependent chains and load use
    li t0, 3
    add t0, t0, t0
    slli t0, t0, 2
    addi t0, t0, -30
    srai t0, t0, 1
    la t1, load_table
    lw t2, 0(t1)
    add t0, t0, t2
    sw t0, 0(s0)
    addi s0, s0, 4
    lw t3, 4(t1)
    sw t3, 0(s0)
    addi s0, s0, 4

# pseudo-instructions
    mv t0, a2
    not t0, t0
    neg t1, t0
    add t0, t0, t1
    nop
    sw t0, 0(s0)
    addi s0, s0, 4
    la t0, call_target
    call call_target
    sw a7, 0(s0)
    addi s0, s0, 4
    sw s0, 0(s0)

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

call_target:
    li a7, 0x555
    jr ra

    .align 4
load_table:
    .word 0x80FF7F01, 0x7FFF8001, 0xDEADBEEF
store_area:
    .zero 32

    .org 0x1000
begin_signature:
    .zero 512
end_signature:
    .org 0x1000 + 4096
    .zero 2048 + 512
