"""Netlist and OpenROAD database access shared by the check scripts."""

import json
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
KIT_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef"]
OPENROAD_SECONDS = 1200
OPENROAD_NOISE = re.compile(r"^\[INFO ORD-0030\] Using \d+ thread\(s\)\.$")


class CheckError(Exception):
    pass


def have_odb():
    try:
        import odb  # noqa: F401
    except ImportError:
        return False
    return True


def rerun_under_openroad(script, arguments, name):
    """Run a check again inside openroad -python and pass its verdict on."""
    command = ["openroad", "-python", "-no_init", "-no_splash", "-threads", "2", str(script)] + list(arguments)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=OPENROAD_SECONDS)
    except FileNotFoundError:
        print(f"{name}: FAIL cannot run: openroad is not on PATH")
        return 1
    except subprocess.TimeoutExpired:
        print(f"{name}: FAIL openroad ran past {OPENROAD_SECONDS} s")
        return 1

    lines = [line for line in result.stdout.splitlines() if not OPENROAD_NOISE.match(line)]
    verdicts = [line for line in lines if line.startswith(f"{name}: ")]
    for line in lines + result.stderr.splitlines():
        if line not in verdicts and not OPENROAD_NOISE.match(line):
            print(line)
    if len(verdicts) != 1 or (result.returncode != 0) != (f"{name}: FAIL" in verdicts[0]):
        print(f"{name}: FAIL openroad exited with {result.returncode} and {len(verdicts)} verdicts")
        return 1
    print(verdicts[0])
    return result.returncode


def leave(code):
    # openroad -python turns sys.exit into a traceback and exit code 1
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def read_odb(path):
    import odb

    if not Path(path).is_file():
        raise CheckError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no block")
    return db, chip.getBlock()


# Cells of the kit and the design's macros, from their LEF files

def read_lef_cells(path, cells):
    master = None
    pin = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
            cells[master] = {"class": None, "pins": {}}
        elif master is None:
            continue
        elif words[0] == "CLASS" and cells[master]["class"] is None:
            cells[master]["class"] = "_".join(words[1:])
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            cells[master]["pins"][pin] = words[1]
        elif words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif words[0] == "END" and words[1:] == [master]:
            master = None


def kit_cells():
    """Class (as odb spells it, CORE_SPACER) and pin directions of every kit cell and macro."""
    lef_folder = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lef"
    macros = json.loads((PROJECT / "design.json").read_text()).get("macros") or []
    cells = {}
    for name in KIT_LEFS + [f"{macro}.lef" for macro in macros]:
        path = lef_folder / name
        if not path.is_file():
            raise CheckError(f"no LEF {path} (is FLOW_HOME set?)")
        read_lef_cells(path, cells)
    return cells


# Structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
    """, re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append(value)
    return tokens


def split_statements(tokens):
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token in ("endmodule",) and not current:
            statements.append([token])
        else:
            current.append(token)
    if current:
        statements.append(current)
    return statements


def bit_name(tokens):
    """A single-bit expression as one name: 'net', 'bus[3]' or a constant."""
    if len(tokens) == 1:
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
        return f"{tokens[0]}[{tokens[2]}]"
    return None


def is_constant(name):
    return re.match(r"^\d*'[sS]?[bBoOdDhH]", name) is not None


class Netlist:
    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.port_bits = {}
        self.instances = {}
        self.assigns = []
        self.read(Path(path))

    def read(self, path):
        if not path.is_file():
            raise CheckError(f"no netlist {path}")
        statements = split_statements(tokenize(path.read_text()))
        modules = [statement for statement in statements if statement and statement[0] == "module"]
        if len(modules) != 1:
            raise CheckError(f"{path} holds {len(modules)} modules, and only a flat netlist is read")

        for statement in statements:
            if not statement or statement[0] in ("endmodule",):
                continue
            head = statement[0]
            if head == "module":
                self.module = statement[1]
            elif head in DECLARATIONS:
                if head in ("input", "output", "inout"):
                    self.read_ports(head, statement[1:])
            elif head == "assign":
                self.read_assign(statement)
            else:
                self.read_instance(statement)

    def read_ports(self, direction, tokens):
        bits = [None]
        if tokens and tokens[0] == "[":
            close = tokens.index("]")
            msb, lsb = int(tokens[1]), int(tokens[3])
            bits = range(min(msb, lsb), max(msb, lsb) + 1)
            tokens = tokens[close + 1:]
        for name in [token for token in tokens if token != ","]:
            self.ports[name] = direction
            for bit in bits:
                self.port_bits[name if bit is None else f"{name}[{bit}]"] = direction

    def read_assign(self, statement):
        equals = statement.index("=")
        left = bit_name(statement[1:equals])
        right = bit_name(statement[equals + 1:])
        if left is None or right is None:
            raise CheckError(f"cannot read: {' '.join(statement)}")
        self.assigns.append((left, right))

    def read_instance(self, statement):
        master = statement[0]
        index = 1
        if statement[index] == "#":
            depth = 0
            index += 1
            while True:
                depth += {"(": 1, ")": -1}.get(statement[index], 0)
                index += 1
                if depth == 0:
                    break
        name = statement[index]
        body = statement[index + 1:]
        if not body or body[0] != "(" or body[-1] != ")":
            raise CheckError(f"cannot read instance: {' '.join(statement[:8])}")

        pins = {}
        tokens = body[1:-1]
        position = 0
        while position < len(tokens):
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise CheckError(f"{name}: only named connections are read")
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                if depth == 0:
                    break
                end += 1
            pins[pin] = tokens[position + 3:end]
            position = end + 1
        self.instances[name] = (master, pins)
