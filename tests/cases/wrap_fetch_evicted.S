# Code in the last line below 1 MiB runs on into 0x100000, which halts with cause 7. The line at
# 0x1000 has replaced line 0 in the instruction cache, so a fill for the wrapped address would
# read line 0 a second time.

    j far
    .align 4

    .org 0x1000
far:
    li t0, 0xFFFF0
    jr t0
    .align 4

    .org 0xFFFF0
    addi a0, zero, 1
    addi a1, zero, 2
    addi a2, zero, 3
    addi a3, zero, 4
