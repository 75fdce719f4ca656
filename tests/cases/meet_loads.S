# Twenty loads over the ten data lines at 0x16000 and ECALL. No store and no other access, so
# every data cache data write is a fill, and each line is filled once unless a fill word is spoiled.

    lui x5, 0x16
    lw x6, 0x0(x5)
    lw x7, 0x4(x5)
    lw x8, 0x8(x5)
    lw x9, 0xc(x5)
    lw x10, 0x10(x5)
    lw x11, 0x14(x5)
    lw x12, 0x18(x5)
    lw x13, 0x1c(x5)
    lw x14, 0x20(x5)
    lw x15, 0x24(x5)
    lw x16, 0x28(x5)
    lw x17, 0x2c(x5)
    lw x18, 0x30(x5)
    lw x19, 0x34(x5)
    lw x20, 0x38(x5)
    lw x21, 0x3c(x5)
    lw x22, 0x40(x5)
    lw x23, 0x44(x5)
    lw x24, 0x48(x5)
    lw x25, 0x4c(x5)
    ecall
    .align 4

    .org 0x16000
    .word 0x4D450000, 0x4D450001
    .word 0x4D450002, 0x4D450003
    .word 0x4D450004, 0x4D450005
    .word 0x4D450006, 0x4D450007
    .word 0x4D450008, 0x4D450009
    .word 0x4D45000A, 0x4D45000B
    .word 0x4D45000C, 0x4D45000D
    .word 0x4D45000E, 0x4D45000F
    .word 0x4D450010, 0x4D450011
    .word 0x4D450012, 0x4D450013
