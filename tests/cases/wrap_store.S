# a store at 0x113000 halts with cause 9, and the line at its wrapped address 0x13000 never
# reaches the bus

    lui x11, 0x113
    sw x11, 0(x11)
    ecall
    .align 4

    .org 0x13000
    .word 0x3C3C0001, 0x3C3C0002
