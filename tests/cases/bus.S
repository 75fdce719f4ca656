# bus traffic: fills next to write-backs, never-written memory, streams larger than the data cache

start:
    la s0, begin_signature
    li s1, 0x8000

# make both ways of sets 1 to 6 dirty
    li t0, 0x11110000
    li t3, 1
dirty_sets:
    slli t4, t3, 3
    add t4, t4, s1
    sw t0, 0(t4)
    sw t3, 4(t4)
    addi t0, t0, 1
    li t6, 0x800
    add t6, t6, t4
    sw t0, 0(t6)
    sw t3, 4(t6)
    addi t0, t0, 1
    addi t3, t3, 1
    li t5, 7
    bltu t3, t5, dirty_sets
    fence

# an instruction fill whose load misses on a dirty set, the load in each word of the line
    li a4, 0x9000 + 8
    call fill_then_writeback_0
    add s2, zero, t1
    li a4, 0x9000 + 16
    call fill_then_writeback_1
    add s2, s2, t1
    li a4, 0x9000 + 24
    call fill_then_writeback_2
    add s2, s2, t1
    li a4, 0x9000 + 32
    call fill_then_writeback_3
    add s2, s2, t1
    sw s2, 0(s0)
    addi s0, s0, 4

# a clean fill followed at once by a dirty write-back
    li a4, 0x9000 + 56
    li a5, 0x9000 + 48
    lw t1, 0(a4)
    lw t2, 0(a5)
    add t1, t1, t2
    sw t1, 0(s0)
    addi s0, s0, 4

# the dirty lines as memory holds them now
    li t3, 1
reload_dirty:
    slli t4, t3, 3
    add t4, t4, s1
    lw t0, 0(t4)
    sw t0, 0(s0)
    li t6, 0x800
    add t6, t6, t4
    lw t0, 4(t6)
    sw t0, 4(s0)
    addi s0, s0, 8
    addi t3, t3, 1
    li t5, 7
    bltu t3, t5, reload_dirty

# word stores to never-written memory, then loads of the stored words
    li a0, 0x40000
    li t0, 0xCAFE0001
    sw t0, 0(a0)
    lw t1, 0(a0)
    sw t1, 0(s0)
    addi s0, s0, 4
    li t0, 0xCAFE0002
    sw t0, 0x104(a0)
    li t0, 0xCAFE0003
    sw t0, 0x200(a0)
    sw t0, 0x204(a0)
    fence
    lw t1, 0x104(a0)
    sw t1, 0(s0)
    addi s0, s0, 4

# 8 KB of word stores to never-written memory, then read back
    li a0, 0x20000
    li a1, 0x20000 + 8192
    li t0, 0x13579BDF
    mv t4, a0
write_stream:
    sw t0, 0(t4)
    sw t4, 4(t4)
    addi t0, t0, 0x111
    addi t4, t4, 8
    bltu t4, a1, write_stream
    li t3, 0
    mv t4, a0
read_stream:
    lw t1, 0(t4)
    lw t2, 4(t4)
    add t3, t3, t1
    xor t3, t3, t2
    addi t4, t4, 8
    bltu t4, a1, read_stream
    sw t3, 0(s0)
    addi s0, s0, 4

# the first never-written words again, after the stream evicted them
    li a0, 0x40000
    lw t1, 0(a0)
    sw t1, 0(s0)
    lw t1, 0x200(a0)
    sw t1, 4(s0)
    lw t1, 0x204(a0)
    sw t1, 8(s0)
    addi s0, s0, 12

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

# fresh instruction lines, each behind lines that are never executed
    .org 0x3000
fill_then_writeback_0:
    lw t1, 0(a4)
    ret
    .org 0x3100
fill_then_writeback_1:
    nop
    lw t1, 0(a4)
    ret
    .org 0x3200
fill_then_writeback_2:
    nop
    nop
    lw t1, 0(a4)
    ret
    .org 0x3300
fill_then_writeback_3:
    nop
    nop
    nop
    lw t1, 0(a4)
    ret

# data
    .org 0x8000
    .zero 0x1000
    .org 0x9000
    .word 0, 0
    .set value, 0x9001
    .rept 7
    .word value, value << 8
    .set value, value + 1
    .endr

    .org 0xA000
begin_signature:
    .zero 128
end_signature:
    .org 0xA000 + 4096
    .zero 2048 + 128
