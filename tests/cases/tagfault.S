# at least 3000 cycles of ALU work, then two loads of one word from a line not used before

start:
    li a0, 188
    call delay
    la a1, fresh_line
    lw t0, 0(a1)
    lw t1, 0(a1)
    add t2, t0, t1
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

    .org 0x400
fresh_line:
    .word 0x7A6F0001, 0x7A6F0002
