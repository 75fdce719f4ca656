import pytest

import escalante_ref as ref
from rvasm import assemble, image


def run(source, limit=10_000, track_caches=False):
    words, symbols = assemble(source)
    machine = ref.run_image(image(words), limit, track_caches)
    return machine, symbols


DATA = """
    .org 0x400
data:
    .word 0x80FF7F01, 0x7FFF8001, 0, 0
"""


@pytest.mark.parametrize("body, cause, halting_label", [
    ("ecall", ref.CAUSE_ECALL, "stop"),
    ("ebreak", ref.CAUSE_EBREAK, "stop"),
    (".word 0x00000000", ref.CAUSE_ILLEGAL, "stop"),
    (".word 0xFFFFFFFF", ref.CAUSE_ILLEGAL, "stop"),
    (".word 0x02000033", ref.CAUSE_ILLEGAL, "stop"),
    (".word 0x34011073", ref.CAUSE_ILLEGAL, "stop"),
    (".word 0x00002063", ref.CAUSE_ILLEGAL, "stop"),
    (".word 0x00103003", ref.CAUSE_ILLEGAL, "stop"),
    (".word 0x0000100F", ref.CAUSE_ILLEGAL, "stop"),
    (".word 0x00200073", ref.CAUSE_ILLEGAL, "stop"),
    (".word 0x40001013", ref.CAUSE_ILLEGAL, "stop"),
    ("la t0, data + 2\njalr ra, 0(t0)", ref.CAUSE_FETCH_MISALIGNED, "jump"),
    ("beq x0, x0, . + 6", ref.CAUSE_FETCH_MISALIGNED, "stop"),
    ("jal ra, . + 2", ref.CAUSE_FETCH_MISALIGNED, "stop"),
    ("la t0, data\nlw t1, 2(t0)", ref.CAUSE_LOAD_MISALIGNED, "access"),
    ("la t0, data\nlh t1, 3(t0)", ref.CAUSE_LOAD_MISALIGNED, "access"),
    ("la t0, data\nsw t1, 1(t0)", ref.CAUSE_STORE_MISALIGNED, "access"),
    ("la t0, data\nsh t1, 1(t0)", ref.CAUSE_STORE_MISALIGNED, "access"),
    ("li t0, 0x100000\nlw t1, 0(t0)", ref.CAUSE_LOAD_RANGE, "access"),
    ("li t0, -4\nlw t1, 0(t0)", ref.CAUSE_LOAD_RANGE, "access"),
    ("li t0, 0x100000\nsb t1, 0(t0)", ref.CAUSE_STORE_RANGE, "access"),
])
def test_halt_causes(body, cause, halting_label):
    lines = body.splitlines()
    label = {"stop": len(lines) - 1, "jump": len(lines) - 1, "access": len(lines) - 1}[halting_label]
    source = "\n".join(("stop: " if index == label else "") + line for index, line in enumerate(lines))
    machine, symbols = run("li s1, 7\n" + source + "\necall\n" + DATA)
    assert machine.cause == cause
    assert machine.halt_pc == symbols["stop"]
    assert machine.retired == symbols["stop"] // 4
    assert machine.registers[1] == 0


def test_fetch_range_halts_at_the_target():
    machine, symbols = run("li t0, 0x100000\nback: jalr ra, 0(t0)")
    assert (machine.cause, machine.halt_pc) == (ref.CAUSE_FETCH_RANGE, 0x100000)
    assert machine.retired == 2
    assert machine.registers[1] == symbols["back"] + 4


def test_not_taken_misaligned_branch_and_cleared_jalr_bit():
    machine, symbols = run("""
        bne x0, x0, . + 6
        la t0, target + 1
        jalr ra, 0(t0)
        ecall
    target:
        li a0, 9
        ecall
    """)
    assert machine.cause == ref.CAUSE_ECALL
    assert machine.halt_pc == symbols["target"] + 4
    assert machine.registers[10] == 9


def test_loads_extend():
    machine, _ = run("""
        la t0, data
        lb a0, 2(t0)
        lbu a1, 2(t0)
        lh a2, 2(t0)
        lhu a3, 2(t0)
        lh a4, 4(t0)
        lw a5, 4(t0)
        lb a6, 1(t0)
        ecall
    """ + DATA)
    assert machine.registers[10:17] == [
        0xFFFFFFFF, 0xFF, 0xFFFF80FF, 0x80FF, 0xFFFF8001, 0x7FFF8001, 0x7F]


def test_stores_merge_bytes():
    machine, symbols = run("""
        la t0, data
        li t1, 0xA1B2C3D4
        sb t1, 8(t0)
        sh t1, 10(t0)
        sb t1, 13(t0)
        sw t1, 4(t0)
        ecall
    """ + DATA)
    base = symbols["data"]
    assert machine.word(base + 8) == 0xC3D400D4
    assert machine.word(base + 12) == 0x0000D400
    assert machine.word(base + 4) == 0xA1B2C3D4
    assert machine.stores == 4


def test_alu_corner_values():
    machine, _ = run("""
        li a0, 0x80000000
        li a1, -1
        sra t0, a0, a1
        srl t1, a0, a1
        slt t2, a0, a1
        sltu t3, a0, a1
        sub t4, a0, a1
        sltiu t5, zero, -1
        slti t6, a0, 0
        ecall
    """)
    assert machine.registers[5:8] == [0xFFFFFFFF, 1, 1]
    assert machine.registers[28:32] == [1, 0x80000001, 1, 1]


def test_x0_stays_zero():
    machine, _ = run("""
        addi x0, x0, 5
        lui x0, 0x12345
        la t0, data
        lw x0, 0(t0)
        jal x0, next
    next:
        add a0, x0, x0
        ecall
    """ + DATA)
    assert machine.registers[0] == 0
    assert machine.registers[10] == 0


def test_fence_retires_and_counts():
    machine, _ = run("""
        la t0, data
        sw t0, 8(t0)
        fence
        sb t0, 9(t0)
        fence
        ecall
    """ + DATA)
    assert (machine.cause, machine.retired, machine.stores) == (ref.CAUSE_ECALL, 6, 2)


def test_never_written_memory():
    full, _ = run("li t0, 0x40000\nsw t0, 0(t0)\nlw t1, 0(t0)\necall")
    assert full.cause == ref.CAUSE_ECALL and full.registers[6] == 0x40000
    partial, _ = run("li t0, 0x40000\nsb t0, 1(t0)\necall")
    assert partial.cause == ref.CAUSE_MEMORY_FATAL
    load, _ = run("li t0, 0x40000\nlw t1, 4(t0)\necall")
    assert load.cause == ref.CAUSE_MEMORY_FATAL
    fetch, _ = run("li t0, 0x40000\njr t0")
    assert (fetch.cause, fetch.halt_pc) == (ref.CAUSE_MEMORY_FATAL, 0x40000)


def test_limit_leaves_the_machine_running():
    machine, _ = run("loop: j loop", limit=100)
    assert (machine.cause, machine.retired) == (ref.CAUSE_RUNNING, 100)


def test_data_cache_is_two_way_lru():
    cache = ref.DataCache()
    assert not cache.access(0x1000, True)
    assert not cache.access(0x1800, False)
    assert cache.access(0x1000, False)
    assert not cache.access(0x2000, False)
    assert cache.access(0x1004, False)
    assert not cache.access(0x1800, False)
    assert not cache.access(0x2000, False)
    assert cache.dirty == set()


def test_instruction_cache_is_direct_mapped():
    cache = ref.InstructionCache()
    assert not cache.access(0x100)
    assert cache.access(0x10C)
    assert not cache.access(0x1100)
    assert not cache.access(0x100)
