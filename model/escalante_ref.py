#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

MEMORY_BYTES = 1 << 20
MASK = 0xFFFFFFFF

CAUSE_RUNNING = 0
CAUSE_ECALL = 1
CAUSE_EBREAK = 2
CAUSE_ILLEGAL = 3
CAUSE_FETCH_MISALIGNED = 4
CAUSE_LOAD_MISALIGNED = 5
CAUSE_STORE_MISALIGNED = 6
CAUSE_FETCH_RANGE = 7
CAUSE_LOAD_RANGE = 8
CAUSE_STORE_RANGE = 9
CAUSE_REPEAT_MISMATCH = 10
CAUSE_DATA_CACHE_FATAL = 11
CAUSE_MEMORY_FATAL = 12


# SEC-DED code

def check_bit_count(data_bits):
    hamming = 1
    while (1 << hamming) < data_bits + hamming + 1:
        hamming += 1
    return hamming + 1


def data_positions(data_bits):
    positions, position = [], 1
    while len(positions) < data_bits:
        if position & (position - 1):
            positions.append(position)
        position += 1
    return positions


def secded_encode(data, data_bits=32):
    hamming = check_bit_count(data_bits) - 1
    positions = data_positions(data_bits)
    check = 0
    for bit in range(hamming):
        parity = 0
        for index, position in enumerate(positions):
            if position >> bit & 1:
                parity ^= data >> index & 1
        check |= parity << bit
    overall = bin(data & ((1 << data_bits) - 1)).count("1") + bin(check).count("1")
    return check | (overall & 1) << hamming


@dataclass
class Decoded:
    data: int
    check: int
    single_error: bool
    uncorrectable: bool


def secded_decode(data, check, data_bits=32):
    hamming = check_bit_count(data_bits) - 1
    positions = data_positions(data_bits)
    recomputed = secded_encode(data, data_bits)
    syndrome = (recomputed ^ check) & ((1 << hamming) - 1)
    parity = (bin(data & ((1 << data_bits) - 1)).count("1") + bin(check).count("1")) & 1
    if syndrome == 0 and parity == 0:
        return Decoded(data, check, False, False)
    if parity == 0:
        return Decoded(data, check, False, True)
    if syndrome == 0:
        return Decoded(data, check ^ 1 << hamming, True, False)
    if syndrome > data_bits + hamming:
        return Decoded(data, check, False, True)
    if syndrome & (syndrome - 1) == 0:
        return Decoded(data, check ^ syndrome, True, False)
    return Decoded(data ^ 1 << positions.index(syndrome), check, True, False)


# caches, tags only

class InstructionCache:
    def __init__(self):
        self.tags = [None] * 256

    def access(self, address):
        line = address >> 4
        index = line & 0xFF
        hit = self.tags[index] == line
        self.tags[index] = line
        return hit


# the documents leave the replacement policy open. LRU is used here only to check that the
# programs' own eviction of their signature works.
class DataCache:

    def __init__(self):
        self.ways = [[] for _ in range(256)]
        self.dirty = set()

    def access(self, address, write):
        line = address >> 3
        ways = self.ways[line & 0xFF]
        hit = line in ways
        if hit:
            ways.remove(line)
        elif len(ways) == 2:
            self.dirty.discard(ways.pop(0))
        ways.append(line)
        if write:
            self.dirty.add(line)
        return hit


# machine

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Result:
    cause: int
    pc: int
    retired: int
    stores: int


@dataclass
class Miss:
    kind: str
    address: int
    retired: int
    stores: int


@dataclass
class Machine:
    memory: bytearray = field(default_factory=lambda: bytearray(MEMORY_BYTES))
    written: bytearray = field(default_factory=lambda: bytearray(MEMORY_BYTES // 4))
    registers: list = field(default_factory=lambda: [0] * 32)
    pc: int = 0
    retired: int = 0
    stores: int = 0
    cause: int = CAUSE_RUNNING
    halt_pc: int = 0
    track_caches: bool = False
    misses: list = field(default_factory=list)

    def __post_init__(self):
        self.icache = InstructionCache()
        self.dcache = DataCache()

    def load_image(self, words, base=0):
        for offset, word in enumerate(words):
            address = base + 4 * offset
            self.memory[address:address + 4] = (word & MASK).to_bytes(4, "little")
            self.written[address >> 2] = 1

    def word(self, address):
        return int.from_bytes(self.memory[address & ~3:(address & ~3) + 4], "little")

    def is_written(self, address):
        return bool(self.written[address >> 2])

    def halt(self, cause):
        self.cause = cause
        self.halt_pc = self.pc
        return False

    def note(self, kind, address, hit):
        if not hit:
            self.misses.append(Miss(kind, address, self.retired, self.stores))

    def read_register(self, number):
        return self.registers[number]

    def write_register(self, number, value):
        if number:
            self.registers[number] = value & MASK

    def step(self):
        """Execute one instruction. Returns False once the machine has halted."""
        if self.cause:
            return False
        pc = self.pc
        if pc >= MEMORY_BYTES:
            return self.halt(CAUSE_FETCH_RANGE)
        if not self.is_written(pc):
            return self.halt(CAUSE_MEMORY_FATAL)
        if self.track_caches:
            self.note("fetch", pc, self.icache.access(pc))
        instruction = self.word(pc)

        opcode = instruction & 0x7F
        rd = instruction >> 7 & 0x1F
        funct3 = instruction >> 12 & 7
        rs1 = instruction >> 15 & 0x1F
        rs2 = instruction >> 20 & 0x1F
        funct7 = instruction >> 25
        a = self.read_register(rs1)
        b = self.read_register(rs2)
        immediate_i = sign_extend(instruction >> 20, 12)
        immediate_s = sign_extend((funct7 << 5) | rd, 12)
        immediate_b = sign_extend((instruction >> 31) << 12 | (instruction >> 7 & 1) << 11
                                  | (instruction >> 25 & 0x3F) << 5 | (instruction >> 8 & 0xF) << 1, 13)
        immediate_u = instruction & 0xFFFFF000
        immediate_j = sign_extend((instruction >> 31) << 20 | (instruction >> 12 & 0xFF) << 12
                                  | (instruction >> 20 & 1) << 11 | (instruction >> 21 & 0x3FF) << 1, 21)
        next_pc = (pc + 4) & MASK

        if opcode == 0x37:
            self.write_register(rd, immediate_u)
        elif opcode == 0x17:
            self.write_register(rd, pc + immediate_u)
        elif opcode == 0x6F:
            target = (pc + immediate_j) & MASK
            if target & 3:
                return self.halt(CAUSE_FETCH_MISALIGNED)
            self.write_register(rd, next_pc)
            next_pc = target
        elif opcode == 0x67:
            if funct3:
                return self.halt(CAUSE_ILLEGAL)
            target = (a + immediate_i) & MASK & ~1
            if target & 3:
                return self.halt(CAUSE_FETCH_MISALIGNED)
            self.write_register(rd, next_pc)
            next_pc = target
        elif opcode == 0x63:
            taken = self.branch(funct3, a, b)
            if taken is None:
                return self.halt(CAUSE_ILLEGAL)
            if taken:
                target = (pc + immediate_b) & MASK
                if target & 3:
                    return self.halt(CAUSE_FETCH_MISALIGNED)
                next_pc = target
        elif opcode == 0x03:
            if funct3 not in (0, 1, 2, 4, 5):
                return self.halt(CAUSE_ILLEGAL)
            address = (a + immediate_i) & MASK
            size = 1 << (funct3 & 3)
            if address & (size - 1):
                return self.halt(CAUSE_LOAD_MISALIGNED)
            if address >= MEMORY_BYTES:
                return self.halt(CAUSE_LOAD_RANGE)
            if not self.is_written(address):
                return self.halt(CAUSE_MEMORY_FATAL)
            if self.track_caches:
                self.note("load", address, self.dcache.access(address, False))
            value = int.from_bytes(self.memory[address:address + size], "little")
            if funct3 < 4:
                value = sign_extend(value, 8 * size)
            self.write_register(rd, value)
        elif opcode == 0x23:
            if funct3 > 2:
                return self.halt(CAUSE_ILLEGAL)
            address = (a + immediate_s) & MASK
            size = 1 << funct3
            if address & (size - 1):
                return self.halt(CAUSE_STORE_MISALIGNED)
            if address >= MEMORY_BYTES:
                return self.halt(CAUSE_STORE_RANGE)
            # a partial store merges into the old word, which must be readable
            if size < 4 and not self.is_written(address):
                return self.halt(CAUSE_MEMORY_FATAL)
            if self.track_caches:
                self.note("store", address, self.dcache.access(address, True))
            self.memory[address:address + size] = (b & ((1 << 8 * size) - 1)).to_bytes(size, "little")
            self.written[address >> 2] = 1
            self.stores += 1
        elif opcode == 0x13:
            value = self.alu(funct3, funct7, a, immediate_i, rs2, immediate=True)
            if value is None:
                return self.halt(CAUSE_ILLEGAL)
            self.write_register(rd, value)
        elif opcode == 0x33:
            value = self.alu(funct3, funct7, a, b, b, immediate=False)
            if value is None:
                return self.halt(CAUSE_ILLEGAL)
            self.write_register(rd, value)
        elif opcode == 0x0F:
            if funct3:
                return self.halt(CAUSE_ILLEGAL)
        elif opcode == 0x73:
            if instruction == 0x00000073:
                return self.halt(CAUSE_ECALL)
            if instruction == 0x00100073:
                return self.halt(CAUSE_EBREAK)
            return self.halt(CAUSE_ILLEGAL)
        else:
            return self.halt(CAUSE_ILLEGAL)

        self.pc = next_pc
        self.retired += 1
        return True

    @staticmethod
    def branch(funct3, a, b):
        signed_a, signed_b = sign_extend(a, 32), sign_extend(b, 32)
        return {0: a == b, 1: a != b, 4: signed_a < signed_b, 5: signed_a >= signed_b,
                6: a < b, 7: a >= b}.get(funct3)

    @staticmethod
    def alu(funct3, funct7, a, b, shift_source, immediate):
        b &= MASK
        amount = shift_source & 0x1F
        if funct3 == 0:
            if immediate or funct7 == 0:
                return a + b
            return a - b if funct7 == 0x20 else None
        if funct3 in (1, 5):
            if funct7 == 0 and funct3 == 1:
                return a << amount
            if funct7 == 0:
                return a >> amount
            if funct7 == 0x20 and funct3 == 5:
                return sign_extend(a, 32) >> amount
            return None
        if not immediate and funct7:
            return None
        return {2: int(sign_extend(a, 32) < sign_extend(b, 32)), 3: int(a < b),
                4: a ^ b, 6: a | b, 7: a & b}[funct3]

    def run(self, limit):
        for _ in range(limit):
            if not self.step():
                break
        return Result(self.cause, self.halt_pc, self.retired, self.stores)


def run_image(words, limit=10_000_000, track_caches=False):
    machine = Machine(track_caches=track_caches)
    machine.load_image(words)
    machine.run(limit)
    return machine


def main():
    parser = argparse.ArgumentParser(description="Run an assembled program on the reference model.")
    parser.add_argument("source", help="assembler source (.S)")
    parser.add_argument("--limit", type=int, default=10_000_000, help="instruction limit")
    parser.add_argument("--trace", action="store_true", help="print every instruction as it retires")
    arguments = parser.parse_args()

    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    import rvasm
    with open(arguments.source) as handle:
        words, _ = rvasm.assemble(handle.read())
    machine = Machine()
    machine.load_image(rvasm.image(words))
    for _ in range(arguments.limit):
        pc, before = machine.pc, list(machine.registers)
        if not machine.step():
            break
        if arguments.trace:
            changed = [f"x{number}={value:08x}" for number, value in enumerate(machine.registers)
                       if value != before[number]]
            print(f"{machine.retired:8d} {pc:08x} {machine.word(pc):08x} {' '.join(changed)}")
    print(f"cause {machine.cause} pc {machine.halt_pc:#010x} retired {machine.retired} stores {machine.stores}")


if __name__ == "__main__":
    main()
