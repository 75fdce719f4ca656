# loads at legal offsets, then a word load at offset 2 (cause 5)

    la a0, data
    lb t0, 1(a0)
    lbu t0, 3(a0)
    lh t0, 2(a0)
    lhu t0, 6(a0)
    lw t0, 4(a0)
    sw t0, 8(a0)
    lw t1, 2(a0)
    sw t1, 12(a0)
    ecall

    .align 4
data:
    .word 0x11223344, 0x55667788, 0, 0
