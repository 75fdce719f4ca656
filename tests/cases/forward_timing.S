# load latency at the pads: forwarded loads against control blocks that load another cached word
#
# each block is 128 unrolled iterations, run once to warm both caches and then again between a start
# and an end marker line that have never been fetched, as in the workload program. Blocks sit in
# instruction cache lines 0x00-0x80, markers in lines 0xc3-0xef and main in lines 0xf0-0xff.

    j main

    .org 0x0F00
main:
    li a0, 0x8000
    li a1, 0x8010
    li a2, 0x8020
    li t0, 0
    li t2, 0x77
    .align 4
    call a_forward
    call marker_start_a_forward
    call marker_end_a_forward
    mv s2, t0
    .align 4
    call a_control
    call marker_start_a_control
    call marker_end_a_control
    mv s3, t0
    .align 4
    call b_forward
    call marker_start_b_forward
    call marker_end_b_forward
    mv s4, t0
    .align 4
    call b_control
    call marker_start_b_control
    call marker_end_b_control
    mv s5, t0
    .align 4
    call c_forward
    call marker_start_c_forward
    call marker_end_c_forward
    mv s6, t0
    .align 4
    call c_control
    call marker_start_c_control
    call marker_end_c_control
    mv s7, t0
    j results

    .org 0x1000
a_forward:
    .rept 128
    sw t0, 0(a0)
    lw t1, 0(a0)
    addi t0, t1, 1
    .endr
    ret

    .org 0x2000
a_control:
    .rept 128
    sw t0, 0(a0)
    lw t1, 0(a1)
    addi t0, t1, 1
    .endr
    ret

    .org 0x3000
b_forward:
    .rept 128
    sb t0, 0(a0)
    lbu t1, 1(a0)
    add t0, t0, t1
    .endr
    ret

    .org 0x4000
b_control:
    .rept 128
    sb t0, 0(a0)
    lbu t1, 1(a1)
    add t0, t0, t1
    .endr
    ret

    .org 0x5000
c_forward:
    .rept 128
    sw t0, 0(a0)
    sw t2, 0(a0)
    lw t1, 0(a0)
    addi t0, t1, 1
    .endr
    ret

    .org 0x6000
c_control:
    .rept 128
    sw t0, 0(a0)
    sw t2, 0(a2)
    lw t1, 0(a1)
    addi t0, t1, 1
    .endr
    ret

# marker lines, each behind three lines that are never executed
    .org 0x7C30
marker_start_a_forward:
    j a_forward
    .org 0x7C70
marker_end_a_forward:
    ret
    .org 0x7CB0
marker_start_a_control:
    j a_control
    .org 0x7CF0
marker_end_a_control:
    ret
    .org 0x7D30
marker_start_b_forward:
    j b_forward
    .org 0x7D70
marker_end_b_forward:
    ret
    .org 0x7DB0
marker_start_b_control:
    j b_control
    .org 0x7DF0
marker_end_b_control:
    ret
    .org 0x7E30
marker_start_c_forward:
    j c_forward
    .org 0x7E70
marker_end_c_forward:
    ret
    .org 0x7EB0
marker_start_c_control:
    j c_control
    .org 0x7EF0
marker_end_c_control:
    ret

    .org 0x7F00
results:
    la s0, begin_signature
    sw s2, 0(s0)
    sw s3, 4(s0)
    sw s4, 8(s0)
    sw s5, 12(s0)
    sw s6, 16(s0)
    sw s7, 20(s0)
    lw t1, 0(a0)
    sw t1, 24(s0)
    lw t1, 0(a2)
    sw t1, 28(s0)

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

    .org 0x8000
    .word 0x00000001, 0, 0, 0, 0x00001000, 0, 0, 0, 0x00002000, 0, 0, 0

    .org 0x9000
begin_signature:
    .zero 32
end_signature:
    .org 0x9000 + 4096
    .zero 2048 + 32
