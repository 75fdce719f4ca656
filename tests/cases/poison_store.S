# a word store that makes a line dirty, then a byte store into the other word of that line
#
# The bench makes word 0 of dirty_line uncorrectable in memory, so the fill stores it poisoned and
# the byte store's drain must halt with cause 12. The FENCE keeps the ECALL behind that drain.

start:
    la a0, dirty_line
    li t0, 0x600D0002
    sw t0, 4(a0)
    lw t1, 4(a0)
    addi t1, t1, 1
    sb t1, 0(a0)
    fence
    addi t2, t1, 1
    addi t2, t2, 1
    ecall

    .org 0x400
dirty_line:
    .word 0x0BAD0001, 0x0BAD0002
