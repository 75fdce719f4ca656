# word 0 of 32 data lines not used before, each after a delay, copied to the signature
#
# Before each fill or store the bench flips check bits so that the code reads a single error at
# another data bit. The lines sit in sets 0x80 to 0x9F and the signature in sets 0x00 to 0x10,
# so the signature eviction leaves the lines in the cache for the scrubber.
    .set LINES, 32
    .set DELAY, 100

start:
    la a1, fresh_lines
    la s0, begin_signature
    li s1, LINES
next_line:
    li a0, DELAY
    call delay
    lw t0, 0(a1)
    sw t0, 0(s0)
    addi a1, a1, 8
    addi s0, s0, 4
    addi s1, s1, -1
    bnez s1, next_line

# the other three macros: a store to word 1 of line 0, a fill of way 1 in its set, a store to
# word 1 there, each after a delay, then both stored words loaded back
    la a2, fresh_lines
    li t2, 2048
    add a3, a2, t2
    li t0, 0x5A5A0101
    li a0, DELAY
    call delay
    sw t0, 4(a2)
    li a0, DELAY
    call delay
    lw t1, 0(a3)
    sw t1, 0(s0)
    li a0, DELAY
    call delay
    sw t0, 4(a3)
    li a0, DELAY
    call delay
    lw t1, 4(a2)
    sw t1, 4(s0)
    lw t1, 4(a3)
    sw t1, 8(s0)
    sw t0, 12(s0)

# evict the signature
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
delay:
    .rept 14
    addi t6, t6, 1
    .endr
    addi a0, a0, -1
    bnez a0, delay
    ret

    .org 0x400
fresh_lines:
    .rept 32
    .word 0x7A6F0000, 0x7A6F1111
    .endr

    .org 0x800
begin_signature:
    .zero 144
end_signature:

    .org 0xC00
    .word 0x7A6F2222, 0x7A6F3333

# eviction lines at +4 KB and +6 KB
    .org 0x1800
    .zero 144
    .org 0x2000
    .zero 144
