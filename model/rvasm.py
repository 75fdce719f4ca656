#!/usr/bin/env python3
import argparse
import ast
import operator
import re
import sys

REGISTER_NAMES = {
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4, "t0": 5, "t1": 6, "t2": 7,
    "s0": 8, "fp": 8, "s1": 9, "a0": 10, "a1": 11, "a2": 12, "a3": 13, "a4": 14,
    "a5": 15, "a6": 16, "a7": 17, "s2": 18, "s3": 19, "s4": 20, "s5": 21, "s6": 22,
    "s7": 23, "s8": 24, "s9": 25, "s10": 26, "s11": 27, "t3": 28, "t4": 29, "t5": 30,
    "t6": 31,
}
REGISTER_NAMES.update({f"x{n}": n for n in range(32)})

# opcode, funct3, funct7
R_TYPE = {
    "add": (0x33, 0, 0x00), "sub": (0x33, 0, 0x20), "sll": (0x33, 1, 0x00),
    "slt": (0x33, 2, 0x00), "sltu": (0x33, 3, 0x00), "xor": (0x33, 4, 0x00),
    "srl": (0x33, 5, 0x00), "sra": (0x33, 5, 0x20), "or": (0x33, 6, 0x00),
    "and": (0x33, 7, 0x00),
}
I_ALU = {
    "addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7,
}
SHIFT_IMMEDIATE = {"slli": (1, 0x00), "srli": (5, 0x00), "srai": (5, 0x20)}
LOADS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORES = {"sb": 0, "sh": 1, "sw": 2}
BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}

# pseudo branches against zero or with swapped operands
BRANCH_ZERO = {"beqz": ("beq", False), "bnez": ("bne", False), "bltz": ("blt", False),
               "bgez": ("bge", False), "blez": ("bge", True), "bgtz": ("blt", True)}
BRANCH_SWAPPED = {"bgt": "blt", "ble": "bge", "bgtu": "bltu", "bleu": "bgeu"}


class AssemblyError(Exception):
    pass


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_hi_lo(value):
    value &= 0xFFFFFFFF
    low = sign_extend(value, 12)
    high = ((value - low) >> 12) & 0xFFFFF
    return high, low


# expressions

BINARY_OPERATORS = {
    ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
    ast.FloorDiv: operator.floordiv, ast.Div: operator.floordiv, ast.Mod: operator.mod,
    ast.LShift: operator.lshift, ast.RShift: operator.rshift, ast.BitAnd: operator.and_,
    ast.BitOr: operator.or_, ast.BitXor: operator.xor,
}
UNARY_OPERATORS = {ast.USub: operator.neg, ast.UAdd: operator.pos, ast.Invert: operator.invert}
FUNCTIONS = {"hi": lambda value: split_hi_lo(value)[0], "lo": lambda value: split_hi_lo(value)[1]}


class Unresolved(Exception):
    pass


def evaluate(text, symbols, here):
    # symbols are renamed so that names such as "pass" or "and" parse
    source = re.sub(r"(?<![\w.%])([A-Za-z_]\w*)", r"symbol_\1", text.strip())
    source = re.sub(r"%(hi|lo)\(", r"\1(", source)
    source = re.sub(r"(?<![\w.])\.(?![\w.])", "__here__", source)
    try:
        tree = ast.parse(source, mode="eval")
    except SyntaxError:
        raise AssemblyError(f"bad expression '{text}'")

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id == "__here__":
                return here
            name = node.id[len("symbol_"):]
            if name in symbols:
                return symbols[name]
            raise Unresolved(name)
        if isinstance(node, ast.BinOp) and type(node.op) in BINARY_OPERATORS:
            return BINARY_OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and type(node.op) in UNARY_OPERATORS:
            return UNARY_OPERATORS[type(node.op)](walk(node.operand))
        if (isinstance(node, ast.Call) and isinstance(node.func, ast.Name)
                and node.func.id in FUNCTIONS and len(node.args) == 1):
            return FUNCTIONS[node.func.id](walk(node.args[0]))
        raise AssemblyError(f"bad expression '{text}'")

    return walk(tree)


# encoders

def check_range(value, low, high, what):
    if not low <= value <= high:
        raise AssemblyError(f"{what} {value} out of range {low}..{high}")


def encode_r(opcode, funct3, funct7, rd, rs1, rs2):
    return funct7 << 25 | rs2 << 20 | rs1 << 15 | funct3 << 12 | rd << 7 | opcode


def encode_i(opcode, funct3, rd, rs1, immediate):
    check_range(immediate, -2048, 2047, "immediate")
    return (immediate & 0xFFF) << 20 | rs1 << 15 | funct3 << 12 | rd << 7 | opcode


def encode_s(funct3, rs1, rs2, immediate):
    check_range(immediate, -2048, 2047, "offset")
    immediate &= 0xFFF
    return (immediate >> 5) << 25 | rs2 << 20 | rs1 << 15 | funct3 << 12 | (immediate & 0x1F) << 7 | 0x23


def encode_b(funct3, rs1, rs2, offset):
    check_range(offset, -4096, 4094, "branch offset")
    if offset & 1:
        raise AssemblyError(f"branch offset {offset} is odd")
    offset &= 0x1FFF
    return ((offset >> 12 & 1) << 31 | (offset >> 5 & 0x3F) << 25 | rs2 << 20 | rs1 << 15
            | funct3 << 12 | (offset >> 1 & 0xF) << 8 | (offset >> 11 & 1) << 7 | 0x63)


def encode_u(opcode, rd, immediate):
    check_range(immediate, -(1 << 19), (1 << 20) - 1, "upper immediate")
    return (immediate & 0xFFFFF) << 12 | rd << 7 | opcode


def encode_j(rd, offset):
    check_range(offset, -(1 << 20), (1 << 20) - 2, "jump offset")
    if offset & 1:
        raise AssemblyError(f"jump offset {offset} is odd")
    offset &= 0x1FFFFF
    return ((offset >> 20 & 1) << 31 | (offset >> 1 & 0x3FF) << 21 | (offset >> 11 & 1) << 20
            | (offset >> 12 & 0xFF) << 12 | rd << 7 | 0x6F)


# source handling

def strip_comment(line):
    line = line.split("#", 1)[0]
    return line.split("//", 1)[0].strip()


def split_operands(text):
    operands, depth, current = [], 0, ""
    for character in text:
        if character == "," and depth == 0:
            operands.append(current.strip())
            current = ""
            continue
        depth += character == "("
        depth -= character == ")"
        current += character
    if current.strip():
        operands.append(current.strip())
    return operands


def expand_repeats(lines):
    stack = [(None, [])]
    for number, raw in lines:
        text = strip_comment(raw)
        fields = text.split(None, 1)
        if fields and fields[0] == ".rept":
            stack.append((fields[1] if len(fields) > 1 else "", []))
            continue
        if fields and fields[0] == ".endr":
            if len(stack) == 1:
                raise AssemblyError(f"line {number}: .endr without .rept")
            count_text, body = stack.pop()
            try:
                count = evaluate(count_text, {}, 0)
            except (Unresolved, AssemblyError):
                raise AssemblyError(f"line {number}: .rept needs a constant count")
            stack[-1][1].extend(body * count)
            continue
        stack[-1][1].append((number, text))
    if len(stack) != 1:
        raise AssemblyError(".rept without .endr")
    return stack[0][1]


class Assembler:
    def __init__(self):
        self.symbols = {}
        self.words = {}
        self.long_li = set()

    def register(self, text):
        name = text.strip().lower()
        if name not in REGISTER_NAMES:
            raise AssemblyError(f"unknown register '{text}'")
        return REGISTER_NAMES[name]

    def value(self, text, here, final):
        try:
            return evaluate(text, self.symbols, here)
        except Unresolved as error:
            if final:
                raise AssemblyError(f"undefined symbol '{error}'")
            return None

    def memory_operand(self, text, here, final):
        match = re.fullmatch(r"(.*)\(\s*(\w+)\s*\)", text.strip())
        if not match:
            raise AssemblyError(f"expected offset(register), got '{text}'")
        offset_text = match.group(1).strip() or "0"
        return self.value(offset_text, here, final), self.register(match.group(2))

    def assemble(self, source):
        lines = expand_repeats(enumerate(source.splitlines(), 1))
        self.run_pass(lines, final=False)
        self.words = {}
        self.run_pass(lines, final=True)
        return self.words

    def run_pass(self, lines, final):
        here = 0
        for index, (number, text) in enumerate(lines):
            try:
                here = self.statement(index, text, here, final)
            except AssemblyError as error:
                raise AssemblyError(f"line {number}: {error}") from None

    def define(self, name, value, final, redefine=False):
        if not re.fullmatch(r"[A-Za-z_]\w*", name) or name.lower() in REGISTER_NAMES:
            raise AssemblyError(f"bad symbol name '{name}'")
        if not final and not redefine and name in self.symbols:
            raise AssemblyError(f"symbol '{name}' defined twice")
        self.symbols[name] = value

    def emit(self, here, word, final):
        if here % 4:
            raise AssemblyError(f"instruction at unaligned address {here:#x}")
        if final:
            if here in self.words:
                raise AssemblyError(f"address {here:#x} written twice")
            self.words[here] = word & 0xFFFFFFFF
        return here + 4

    def statement(self, index, text, here, final):
        while True:
            match = re.match(r"([A-Za-z_]\w*)\s*:(.*)", text)
            if not match:
                break
            if not final:
                self.define(match.group(1), here, final)
            elif self.symbols.get(match.group(1)) != here:
                raise AssemblyError(f"label '{match.group(1)}' moved between passes")
            text = match.group(2).strip()
        if not text:
            return here

        fields = text.split(None, 1)
        mnemonic = fields[0].lower()
        operands = split_operands(fields[1]) if len(fields) > 1 else []

        if mnemonic.startswith("."):
            return self.directive(mnemonic, operands, here, final)
        words = self.instruction(index, mnemonic, operands, here, final)
        for word in words:
            here = self.emit(here, word, final)
        return here

    def directive(self, mnemonic, operands, here, final):
        if mnemonic == ".word":
            for operand in operands:
                value = self.value(operand, here, final)
                here = self.emit(here, value or 0, final)
            return here
        if mnemonic == ".zero":
            size = self.value(operands[0], here, True)
            if size % 4:
                raise AssemblyError(".zero size must be a multiple of 4")
            for _ in range(size // 4):
                here = self.emit(here, 0, final)
            return here
        if mnemonic == ".org":
            target = self.value(operands[0], here, True)
            if target < here:
                raise AssemblyError(f".org {target:#x} moves backwards from {here:#x}")
            while here < target:
                here = self.emit(here, 0, final)
            return here
        if mnemonic == ".align":
            # pad with nop, so that alignment inside code falls through
            size = 1 << self.value(operands[0], here, True)
            while here % size:
                here = self.emit(here, 0x00000013, final)
            return here
        if mnemonic in (".set", ".equ"):
            if len(operands) != 2:
                raise AssemblyError(f"{mnemonic} needs a name and a value")
            self.define(operands[0], self.value(operands[1], here, True), final, redefine=True)
            return here
        raise AssemblyError(f"unknown directive '{mnemonic}'")

    def load_immediate(self, index, rd, value):
        if value is None:
            self.long_li.add(index)
            return [0, 0]
        value = sign_extend(value, 32) if value > 0x7FFFFFFF else value
        check_range(value, -(1 << 31), (1 << 32) - 1, "li value")
        if index not in self.long_li and -2048 <= value <= 2047:
            return [encode_i(0x13, 0, rd, 0, value)]
        high, low = split_hi_lo(value)
        if index not in self.long_li and low == 0:
            return [encode_u(0x37, rd, high)]
        return [encode_u(0x37, rd, high), encode_i(0x13, 0, rd, rd, low)]

    def instruction(self, index, mnemonic, operands, here, final):
        def count(expected):
            if len(operands) != expected:
                raise AssemblyError(f"{mnemonic} takes {expected} operands, got {len(operands)}")

        def target(text):
            value = self.value(text, here, final)
            return 0 if value is None else value - here

        if mnemonic in R_TYPE:
            count(3)
            opcode, funct3, funct7 = R_TYPE[mnemonic]
            return [encode_r(opcode, funct3, funct7, *map(self.register, operands))]
        if mnemonic in I_ALU:
            count(3)
            value = self.value(operands[2], here, final) or 0
            return [encode_i(0x13, I_ALU[mnemonic], self.register(operands[0]),
                             self.register(operands[1]), value)]
        if mnemonic in SHIFT_IMMEDIATE:
            count(3)
            funct3, funct7 = SHIFT_IMMEDIATE[mnemonic]
            amount = self.value(operands[2], here, final) or 0
            check_range(amount, 0, 31, "shift amount")
            return [encode_r(0x13, funct3, funct7, self.register(operands[0]),
                             self.register(operands[1]), amount)]
        if mnemonic in LOADS:
            count(2)
            offset, base = self.memory_operand(operands[1], here, final)
            return [encode_i(0x03, LOADS[mnemonic], self.register(operands[0]), base, offset or 0)]
        if mnemonic in STORES:
            count(2)
            offset, base = self.memory_operand(operands[1], here, final)
            return [encode_s(STORES[mnemonic], base, self.register(operands[0]), offset or 0)]
        if mnemonic in BRANCHES:
            count(3)
            return [encode_b(BRANCHES[mnemonic], self.register(operands[0]),
                             self.register(operands[1]), target(operands[2]))]
        if mnemonic in BRANCH_ZERO:
            count(2)
            base, swap = BRANCH_ZERO[mnemonic]
            registers = [0, self.register(operands[0])] if swap else [self.register(operands[0]), 0]
            return [encode_b(BRANCHES[base], *registers, target(operands[1]))]
        if mnemonic in BRANCH_SWAPPED:
            count(3)
            return [encode_b(BRANCHES[BRANCH_SWAPPED[mnemonic]], self.register(operands[1]),
                             self.register(operands[0]), target(operands[2]))]
        if mnemonic in ("lui", "auipc"):
            count(2)
            value = self.value(operands[1], here, final) or 0
            return [encode_u(0x37 if mnemonic == "lui" else 0x17, self.register(operands[0]), value)]
        if mnemonic == "jal":
            if len(operands) == 1:
                return [encode_j(1, target(operands[0]))]
            count(2)
            return [encode_j(self.register(operands[0]), target(operands[1]))]
        if mnemonic == "jalr":
            if len(operands) == 1:
                return [encode_i(0x67, 0, 1, self.register(operands[0]), 0)]
            if len(operands) == 2:
                offset, base = self.memory_operand(operands[1], here, final)
                return [encode_i(0x67, 0, self.register(operands[0]), base, offset or 0)]
            count(3)
            value = self.value(operands[2], here, final) or 0
            return [encode_i(0x67, 0, self.register(operands[0]), self.register(operands[1]), value)]
        if mnemonic == "ecall":
            count(0)
            return [0x00000073]
        if mnemonic == "ebreak":
            count(0)
            return [0x00100073]
        if mnemonic == "fence":
            # plain fence iorw, iorw
            return [0x0FF0000F]

        # pseudo-instructions
        if mnemonic == "nop":
            count(0)
            return [encode_i(0x13, 0, 0, 0, 0)]
        if mnemonic == "li":
            count(2)
            return self.load_immediate(index, self.register(operands[0]),
                                       self.value(operands[1], here, final))
        if mnemonic == "la":
            count(2)
            rd = self.register(operands[0])
            high, low = split_hi_lo(target(operands[1]))
            return [encode_u(0x17, rd, high), encode_i(0x13, 0, rd, rd, low)]
        if mnemonic == "mv":
            count(2)
            return [encode_i(0x13, 0, self.register(operands[0]), self.register(operands[1]), 0)]
        if mnemonic == "not":
            count(2)
            return [encode_i(0x13, 4, self.register(operands[0]), self.register(operands[1]), -1)]
        if mnemonic == "neg":
            count(2)
            return [encode_r(0x33, 0, 0x20, self.register(operands[0]), 0, self.register(operands[1]))]
        if mnemonic == "seqz":
            count(2)
            return [encode_i(0x13, 3, self.register(operands[0]), self.register(operands[1]), 1)]
        if mnemonic == "snez":
            count(2)
            return [encode_r(0x33, 3, 0x00, self.register(operands[0]), 0, self.register(operands[1]))]
        if mnemonic == "j":
            count(1)
            return [encode_j(0, target(operands[0]))]
        if mnemonic == "jr":
            count(1)
            return [encode_i(0x67, 0, 0, self.register(operands[0]), 0)]
        if mnemonic == "ret":
            count(0)
            return [encode_i(0x67, 0, 0, 1, 0)]
        if mnemonic == "call":
            count(1)
            return [encode_j(1, target(operands[0]))]
        raise AssemblyError(f"unknown instruction '{mnemonic}'")


def assemble(source):
    assembler = Assembler()
    words = assembler.assemble(source)
    return words, assembler.symbols


def image(words):
    # contiguous from address 0, gaps become zero words
    if not words:
        return []
    size = max(words) // 4 + 1
    result = [0] * size
    for address, word in words.items():
        result[address // 4] = word
    return result


def main():
    parser = argparse.ArgumentParser(description="Assemble RV32I source into a $readmemh image.")
    parser.add_argument("source")
    parser.add_argument("-o", "--output", help="image file (default: standard output)")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        try:
            words, _ = assemble(handle.read())
        except AssemblyError as error:
            sys.exit(f"{arguments.source}: {error}")
    text = "".join(f"{word:08x}\n" for word in image(words))
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
