import pytest

from escalante_ref import run_image
from rvasm import AssemblyError, assemble, image


def words_of(source):
    return image(assemble(source)[0])


# encodings as given by the instruction formats of the RISC-V unprivileged specification
@pytest.mark.parametrize("text, word", [
    ("addi x1, x0, 1", 0x00100093),
    ("nop", 0x00000013),
    ("add x3, x1, x2", 0x002081B3),
    ("sub x3, x1, x2", 0x402081B3),
    ("srai x5, x6, 3", 0x40335293),
    ("slli a0, a0, 31", 0x01F51513),
    ("lw x6, 8(x10)", 0x00852303),
    ("lbu t0, -1(sp)", 0xFFF14283),
    ("sw x5, 8(x10)", 0x00552423),
    ("sb a1, -1(a0)", 0xFEB50FA3),
    ("lui x5, 0x12345", 0x123452B7),
    ("auipc a0, 0", 0x00000517),
    ("jalr x0, 0(x1)", 0x00008067),
    ("ret", 0x00008067),
    ("jr t0", 0x00028067),
    ("mv a0, a1", 0x00058513),
    ("sltiu a0, a1, -1", 0xFFF5B513),
    ("ecall", 0x00000073),
    ("ebreak", 0x00100073),
    ("fence", 0x0FF0000F),
])
def test_single_instructions(text, word):
    assert words_of(text) == [word]


def test_jumps_and_branches():
    source = """
    top: beq x0, x0, top - 32 + 32
         bne a0, a1, . + 8
         jal ra, . + 8
         j top
         call top
         beqz a0, top
         bnez a0, top
    """
    assert words_of(source) == [
        0x00000063, 0x00B51463, 0x008000EF, 0xFF5FF06F, 0xFF1FF0EF, 0xFE0506E3, 0xFE0514E3]


def test_branch_offset_bits():
    assert words_of(".org 32\nbeq x0, x0, 0")[-1] == 0xFE0000E3
    assert words_of("beq x0, x0, . + 2048") == [0x000000E3]
    assert words_of(".org 4096\nbeq x0, x0, 0")[-1] == 0x80000063
    assert words_of("jal x0, . + 2048") == [0x0010006F]
    assert words_of("jal x0, . + 0x100000 - 2") == [0x7FFFF06F]


@pytest.mark.parametrize("value", [
    0, 1, -1, 2047, -2048, 2048, -2049, 0x12345678, 0x12345FFF, 0x7FFFFFFF, 0x80000000,
    0xFFFFF800, 0xFFFFFFFF, 0x00001000])
def test_li_gives_the_value(value):
    machine = run_image(words_of(f"li a0, {value}\nla a1, end\nend: ecall"))
    assert machine.registers[10] == value & 0xFFFFFFFF
    assert machine.registers[11] == machine.halt_pc


def test_li_size():
    assert len(words_of("li a0, -2048")) == 1
    assert len(words_of("li a0, 0x1000")) == 1
    assert len(words_of("li a0, 0x1001")) == 2


def test_li_with_a_forward_symbol_keeps_two_words():
    words = words_of("li a0, later\nlater: ecall\n.set unused, 0")
    assert len(words) == 3


def test_directives():
    source = """
        .set base, 0x100
        .word 1, base + 2, -1
        .align 4
        .word %hi(0x12345FFF), %lo(0x12345FFF)
        .org 0x40
        .set offset, 0
        .rept 3
        .word offset
        .set offset, offset + 4
        .endr
        .zero 8
    tail: .word tail
    """
    words = words_of(source)
    assert words[0:3] == [1, 0x102, 0xFFFFFFFF]
    assert words[3] == 0x00000013
    assert words[4:6] == [0x12346, 0xFFFFFFFF]
    assert words[6:16] == [0] * 10
    assert words[16:22] == [0, 4, 8, 0, 0, 0x54]


def test_symbols_that_are_python_words():
    assert words_of("pass: j pass\nand: j and") == [0x0000006F, 0x0000006F]


@pytest.mark.parametrize("source, message", [
    ("addi a0, a0, 2048", "out of range"),
    ("sw a0, -2049(a1)", "out of range"),
    ("slli a0, a0, 32", "out of range"),
    ("frob a0", "unknown instruction"),
    ("lw a0, 0(q7)", "unknown register"),
    ("j nowhere", "undefined symbol"),
    ("a: nop\na: nop", "defined twice"),
    (".org 8\nnop\n.org 4", "moves backwards"),
    ("beq a0, a1, . + 3", "odd"),
    (".rept 2\nnop", "without .endr"),
    ("add a0, a1", "operands"),
    (".word 1 +", "bad expression"),
])
def test_errors(source, message):
    with pytest.raises(AssemblyError, match=message):
        assemble(source)
