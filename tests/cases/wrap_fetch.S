# Code in the last line below 1 MiB runs on into 0x100000, which halts with cause 7. Line 0 is
# still in the instruction cache, so a fetch from the wrapped address would run the start again.

    li t0, 0xFFFF0
    jr t0
    .align 4

    .org 0xFFFF0
    addi a0, zero, 1
    addi a1, zero, 2
    addi a2, zero, 3
    addi a3, zero, 4
