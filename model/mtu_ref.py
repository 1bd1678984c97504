#!/usr/bin/env python3
# =============================================================================
# mtu_ref.py
# Architectural reference model of the engine
# =============================================================================

import argparse
import sys
from collections import Counter
from dataclasses import dataclass, field

KIND_OTHER  = 0
KIND_ALU    = 1
KIND_LOAD   = 2
KIND_STORE  = 3
KIND_BRANCH = 4

KIND_NAMES = {"other": KIND_OTHER, "alu": KIND_ALU, "load": KIND_LOAD,
              "store": KIND_STORE, "branch": KIND_BRANCH}

MASK4  = 0xF
MASK48 = (1 << 48) - 1


class CaseError(Exception):
    pass


# =============================================================================
# Configuration
# =============================================================================

@dataclass
class Region:
    base:   int = 0
    limit:  int = 0
    offset: int = 0
    shift:  int = 0
    enable: bool = False


@dataclass
class ConfigSet:
    rules:   list = field(default_factory=lambda: [0] * 16)
    regions: list = field(default_factory=lambda: [Region() for _ in range(4)])

    def copy(self):
        regions = [Region(r.base, r.limit, r.offset, r.shift, r.enable)
                   for r in self.regions]
        return ConfigSet(list(self.rules), regions)


def ring_write(shadow, address, data):
    data &= 0xFFFFFFFF

    if address < 0x010:
        shadow.rules[address] = data & 0x7FFFFF
        return

    if 0x010 <= address < 0x030:
        region = shadow.regions[(address - 0x010) >> 3]
        word = (address - 0x010) & 7
        low32 = (1 << 32) - 1
        if word == 0:
            region.base = (region.base & ~(low32 << 7)) | (data << 7)
        elif word == 1:
            region.base = (region.base & ((1 << 39) - 1)) | ((data & 0x1FF) << 39)
        elif word == 2:
            region.limit = (region.limit & ~(low32 << 7)) | (data << 7)
        elif word == 3:
            region.limit = (region.limit & ((1 << 39) - 1)) | ((data & 0x1FF) << 39)
        elif word == 4:
            region.offset = (region.offset & ~(low32 << 5)) | (data << 5)
        elif word == 5:
            region.offset = (region.offset & ((1 << 37) - 1)) | ((data & 0xF) << 37)
        elif word == 6:
            region.enable = bool(data & 1)
            region.shift = (data >> 4) & 0x1F
        return

    # apply is handled by the caller, anything else is unmapped


# =============================================================================
# Translation
# =============================================================================

def translate(config, address, size):
    """Nibble addresses covered by an access, or None outside every region."""
    for region in config.regions:
        if region.enable and region.base <= address < region.limit:
            shift = max(region.shift, 2)
            nibble = (region.offset + ((address - region.base) >> shift)) & ((1 << 41) - 1)
            if size == 3 and shift == 2:
                return [nibble, nibble + 1]
            return [nibble]
    return None


def line_of(nibble):
    return nibble >> 5


# =============================================================================
# Records
# =============================================================================

def instruction_record(slot, index, fails, bus_error, report, tags):
    rs1_tag, rs2_tag, mem_tag, result_tag = tags
    record  = slot["id"] & 0xFFFFF
    record |= (slot["kind"] & 7) << 20
    record |= (slot["class"] & 0xF) << 23
    record |= fails[0] << 27
    record |= fails[1] << 28
    record |= fails[2] << 29
    record |= int(bus_error) << 30
    record |= int(report) << 31
    record |= rs1_tag << 32
    record |= rs2_tag << 36
    record |= mem_tag << 40
    record |= result_tag << 44
    record |= index << 48
    record |= ((slot["addr"] >> 2) & 0x1FFF) << 50
    return record


def bus_record(line, identifier, drain):
    record  = line & ((1 << 36) - 1)
    record |= (identifier & 0xFFFFF) << 36
    record |= int(drain) << 62
    record |= 1 << 63
    return record


def is_bus_record(record):
    return bool(record >> 63)


# =============================================================================
# Engine state and bundle evaluation
# =============================================================================

class Engine:
    def __init__(self):
        self.shadow = ConfigSet()
        self.live = ConfigSet()
        self.registers = [0] * 64
        self.memory = {}
        self.error_lines = set()
        self.lost_lines = set()
        self.unsettled = set()
        self.records = []

    def memory_tag(self, nibbles):
        tag = 0
        for nibble in nibbles:
            tag |= self.memory.get(nibble, 0)
        return tag

    def run_bundle(self, slots):
        pending_stores = {}
        written_this_bundle = set()

        for index, slot in enumerate(slots):
            if slot is None:
                continue

            kind = slot["kind"]
            rule = self.live.rules[slot["class"]]
            rs1_tag = self.registers[slot["rs1"]]
            rs2_tag = self.registers[slot["rs2"]]

            # memory tag and bus error
            mem_tag = 0
            bus_error = False
            nibbles = None
            if kind in (KIND_LOAD, KIND_STORE):
                nibbles = translate(self.live, slot["addr"], slot["size"])
            if nibbles is not None:
                line = line_of(nibbles[0])
                if line in self.lost_lines:
                    raise CaseError(f"slot {index} of id {slot['id']:#x} reads line "
                                    f"{line:#x} after its write-back failed")
                for nibble in nibbles:
                    if nibble in self.unsettled and nibble not in written_this_bundle:
                        raise CaseError(f"slot {index} of id {slot['id']:#x} reads a nibble "
                                        f"of failing line {line:#x} stored by an earlier "
                                        f"bundle, so its tag depends on timing")
                bus_error = line in self.error_lines
                for nibble in nibbles:
                    if nibble in written_this_bundle:
                        mem_tag |= pending_stores[nibble]
                    elif not bus_error:
                        mem_tag |= self.memory.get(nibble, 0)

            # checks
            checks = {KIND_ALU: (1, 1, 0), KIND_LOAD: (1, 0, 1),
                      KIND_STORE: (1, 1, 1), KIND_BRANCH: (1, 1, 0)}.get(kind, (0, 0, 0))
            fails = (int(checks[0] and (rs1_tag & rule & MASK4) != 0),
                     int(checks[1] and (rs2_tag & (rule >> 4) & MASK4) != 0),
                     int(checks[2] and (mem_tag & (rule >> 8) & MASK4) != 0))

            # result
            primary, secondary = {KIND_ALU: (rs1_tag, rs2_tag),
                                  KIND_LOAD: (mem_tag, rs1_tag),
                                  KIND_STORE: (rs2_tag, rs1_tag)}.get(kind, (0, 0))
            op = (rule >> 12) & 3
            value = {0: 0, 1: primary | secondary, 2: primary, 3: 0}[op]
            value = (value | ((rule >> 14) & MASK4)) & ~((rule >> 18) & MASK4) & MASK4
            writes = op != 0 and kind in (KIND_ALU, KIND_LOAD, KIND_STORE)
            if kind == KIND_STORE and nibbles is None:
                writes = False
            result_tag = value if writes else 0

            if writes and kind in (KIND_ALU, KIND_LOAD):
                self.registers[slot["rd"]] = value
            if writes and kind == KIND_STORE:
                for nibble in nibbles:
                    pending_stores[nibble] = value
                    written_this_bundle.add(nibble)
                    if bus_error:
                        self.unsettled.add(nibble)
                    else:
                        self.memory[nibble] = value
                        self.unsettled.discard(nibble)

            report = bool((rule >> 22) & 1)
            if any(fails) or bus_error or report:
                tags = (rs1_tag, rs2_tag, mem_tag if nibbles is not None else 0, result_tag)
                self.records.append(instruction_record(slot, index, fails, bus_error,
                                                       report, tags))

        # a store to a failing line loses its drain and raises a bus record
        for index, slot in enumerate(slots):
            if slot is None or slot["kind"] != KIND_STORE:
                continue
            nibbles = translate(self.live, slot["addr"], slot["size"])
            if nibbles is None:
                continue
            line = line_of(nibbles[0])
            rule = self.live.rules[slot["class"]]
            if line in self.error_lines and (rule >> 12) & 3 != 0:
                self.records.append(bus_record(line, slot["id"], drain=True))

    def eviction_error(self, line):
        self.records.append(bus_record(line, 0, drain=False))
        self.lost_lines.add(line)


# =============================================================================
# Case files
# =============================================================================

def parse_number(text):
    return int(text, 0)


def parse_slot(words, line_number):
    slot = {"kind": KIND_OTHER, "class": 0, "rd": 0, "rs1": 0, "rs2": 0,
            "size": 2, "addr": 0, "id": 0}
    for word in words:
        if "=" not in word:
            raise CaseError(f"line {line_number}: expected key=value, got {word!r}")
        key, value = word.split("=", 1)
        if key not in slot:
            raise CaseError(f"line {line_number}: unknown slot field {key!r}")
        if key == "kind" and value in KIND_NAMES:
            slot[key] = KIND_NAMES[value]
        else:
            slot[key] = parse_number(value)
    limits = {"kind": 7, "class": 15, "rd": 63, "rs1": 63, "rs2": 63, "size": 3,
              "addr": MASK48, "id": 0xFFFFF}
    for key, limit in limits.items():
        if not 0 <= slot[key] <= limit:
            raise CaseError(f"line {line_number}: {key} out of range")
    if slot["addr"] % (1 << slot["size"]):
        raise CaseError(f"line {line_number}: address not aligned to its size")
    return slot


def run_case(text):
    engine = Engine()
    bundle = None

    for line_number, raw in enumerate(text.splitlines(), 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        command = words[0]

        if bundle is not None:
            if command == "slot":
                if len(bundle) == 4:
                    raise CaseError(f"line {line_number}: more than four slots")
                bundle.append(parse_slot(words[1:], line_number))
            elif command == "empty":
                if len(bundle) == 4:
                    raise CaseError(f"line {line_number}: more than four slots")
                bundle.append(None)
            elif command == "end":
                engine.run_bundle(bundle + [None] * (4 - len(bundle)))
                bundle = None
            else:
                raise CaseError(f"line {line_number}: {command!r} inside a bundle")
            continue

        if command == "write" and len(words) == 3:
            address = parse_number(words[1])
            if address == 0x040:
                engine.live = engine.shadow.copy()
            else:
                ring_write(engine.shadow, address, parse_number(words[2]))
        elif command == "apply" and len(words) == 1:
            engine.live = engine.shadow.copy()
        elif command == "l2_error" and len(words) == 2:
            engine.error_lines.add(parse_number(words[1]))
        elif command == "evict_error" and len(words) == 2:
            engine.eviction_error(parse_number(words[1]))
        elif command == "bundle" and len(words) == 1:
            bundle = []
        else:
            raise CaseError(f"line {line_number}: cannot parse {raw.strip()!r}")

    if bundle is not None:
        raise CaseError("bundle without end")
    return engine.records


# =============================================================================
# Comparison
# =============================================================================

def compare(expected, observed):
    """Mismatch messages; instruction records in order, bus records as a set."""
    messages = []

    expected_main = [r for r in expected if not is_bus_record(r)]
    observed_main = [r for r in observed if not is_bus_record(r)]
    for index in range(max(len(expected_main), len(observed_main))):
        want = expected_main[index] if index < len(expected_main) else None
        seen = observed_main[index] if index < len(observed_main) else None
        if want != seen:
            want_text = "none" if want is None else f"{want:016x}"
            seen_text = "none" if seen is None else f"{seen:016x}"
            messages.append(f"instruction record {index}: expected {want_text}, seen {seen_text}")

    expected_bus = Counter(r for r in expected if is_bus_record(r))
    observed_bus = Counter(r for r in observed if is_bus_record(r))
    for record in sorted((expected_bus - observed_bus).elements()):
        messages.append(f"bus record {record:016x} missing")
    for record in sorted((observed_bus - expected_bus).elements()):
        messages.append(f"bus record {record:016x} not expected")

    return messages


def read_records(text):
    records = []
    for line_number, raw in enumerate(text.splitlines(), 1):
        word = raw.split("#", 1)[0].strip()
        if not word:
            continue
        if len(word) != 16:
            raise CaseError(f"line {line_number}: record is not 16 hex digits")
        records.append(int(word, 16))
    return records


# =============================================================================
# Command line
# =============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected violation records of a case file")
    parser.add_argument("case")
    parser.add_argument("--compare", metavar="RECORDS",
                        help="file of observed records to check against the case")
    arguments = parser.parse_args(argv)

    try:
        with open(arguments.case) as handle:
            expected = run_case(handle.read())
        if arguments.compare is None:
            for record in expected:
                print(f"{record:016x}")
            return 0
        with open(arguments.compare) as handle:
            observed = read_records(handle.read())
    except (CaseError, OSError, ValueError) as problem:
        print(f"mtu_ref: {problem}", file=sys.stderr)
        return 2

    messages = compare(expected, observed)
    for message in messages:
        print(message)
    print(f"{len(expected)} expected, {len(observed)} seen, {len(messages)} mismatch(es)")
    return 1 if messages else 0


if __name__ == "__main__":
    sys.exit(main())
