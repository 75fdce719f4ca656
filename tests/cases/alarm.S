# a load at a fixed pc soon after the start, then a short loop of loads and stores
#
# the first access is the load at first_access. The program reads only what it wrote itself or
# what the image holds, so it can be restarted by a reset at any point.

start:
    la a0, data
first_access:
    lw t0, 0(a0)
    li t3, 24
again:
    sw t0, 4(a0)
    lw t1, 4(a0)
    add t0, t0, t1
    addi t3, t3, -1
    bnez t3, again
    ecall

    .align 4
data:
    .word 0x00C0FFEE, 0
