#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
BENCH_TOP = "tsr_scan_tb"
BENCH_FILES = ["tb/scan/sg13g2_slgcp_1.v", "model/tsr_model_pkg.sv", "tb/scan/tsr_scan_tb.sv"]
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
KEY_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SLOT_LIMIT = 32768                 # slots the bench can hold
SIM_TIMEOUT = 1800                 # seconds, against a few seconds expected
# Each simulation enters test mode in its own way, and every check runs on each.
ENTRIES = {
    "stopped": " (test_mode raised with the clocks stopped)",
    "running": " (test_mode raised while the clocks run)",
    "commit": " (test_mode raised with a key commit in flight)",
}
COMMIT_REGISTER = "u_host.kw_data"   # loaded from the staging words by a key commit


# CHAIN REPORT

def plain_name(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


def read_chains(path):
    chains = []
    header = re.compile(r"^chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)\s*$")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = header.match(line.strip())
        if match:
            chains.append({"index": int(match.group(1)), "clock": match.group(2),
                           "length": int(match.group(3)), "flops": []})
        elif chains:
            chains[-1]["flops"].append(plain_name(line))
        else:
            raise ValueError(f"{path}:{number}: flop name before the first chain line")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {chain['index']} states length {chain['length']} "
                             f"but lists {len(chain['flops'])} flops")
    return chains


# NETLIST

INSTANCE = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
                      re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}]*?)\s*\)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*=\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*;",
                    re.M)
PASS_CELL = re.compile(r"sg13g2_(buf|dlygate)|assign$")
INVERT_CELL = re.compile(r"sg13g2_inv")


def read_netlist(path):
    return read_netlist_text(Path(path).read_text())


def read_netlist_text(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: plain_name(net) for pin, net in PIN.findall(match.group(3))}
        instances[plain_name(match.group(2))] = (match.group(1), pins)
    # A net assigned from another net counts as a buffer
    for match in ASSIGN.finditer(text):
        target = plain_name(match.group(1))
        instances[f"assign {target}"] = ("assign", {"A": plain_name(match.group(2)), "X": target})
    return instances


def net_drivers(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, cell, pin)
    return drivers


# Walks back from scan_out[i] through buffers to scan_in[i]. Returns the flops in shift order
# and a list of faults.
def trace_chain(instances, drivers, index):
    flops = []
    faults = []
    inverted = False
    net = f"scan_out[{index}]"
    seen = set()
    while net in drivers:
        name, cell, pin = drivers[net]
        if name in seen:
            faults.append(f"loop at {name}")
            break
        seen.add(name)
        pins = instances[name][1]
        if SCAN_FLOP.match(cell) and pin == "Q":
            flops.append(name)
            net = pins.get("SCD", "")
        elif PASS_CELL.match(cell):
            net = pins.get("A", "")
        elif INVERT_CELL.match(cell):
            inverted = not inverted
            net = pins.get("A", "")
        else:
            faults.append(f"{name} ({cell}, pin {pin}) drives the chain")
            break
    if not faults and net != f"scan_in[{index}]":
        faults.append(f"the chain starts at net {net or '(none)'}, not at scan_in[{index}]")
    if inverted:
        faults.append("the chain inverts once")
    flops.reverse()
    return flops, faults


# Register name and bit of a flop, from the names that synthesis gives
FLOP_NAME = re.compile(r"^(.*?)(?:\[(\d+)\])?(?:\$_\w+)?$")


def register_bit(name):
    match = FLOP_NAME.match(name)
    base = match.group(1)
    if re.fullmatch(r"_\d+_", base):
        return name, 0
    return base, int(match.group(2)) if match.group(2) is not None else 0


# KEY MATERIAL
# AES-128 key schedule and cipher, enough for K1, K2 and the round keys.

def build_sbox():
    def multiply(a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            a = ((a << 1) ^ (0x1B if a & 0x80 else 0)) & 0xFF
            b >>= 1
        return product

    box = []
    for x in range(256):
        inverse = 0
        if x:
            inverse = next(y for y in range(1, 256) if multiply(x, y) == 1)
        value = inverse
        for shift in range(1, 5):
            value ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        box.append(value ^ 0x63)
    return box


SBOX = build_sbox()


def xtime(value):
    return ((value << 1) ^ (0x1B if value & 0x80 else 0)) & 0xFF


def round_keys(key):
    words = [(key >> (96 - 32 * i)) & 0xFFFFFFFF for i in range(4)]
    rcon = 1
    for i in range(4, 44):
        word = words[i - 1]
        if i % 4 == 0:
            word = ((word << 8) | (word >> 24)) & 0xFFFFFFFF
            word = int.from_bytes(bytes(SBOX[b] for b in word.to_bytes(4, "big")), "big")
            word ^= rcon << 24
            rcon = xtime(rcon)
        words.append(words[i - 4] ^ word)
    return [(words[4 * r] << 96) | (words[4 * r + 1] << 64) | (words[4 * r + 2] << 32) | words[4 * r + 3]
            for r in range(11)]


def aes_encrypt(key, block):
    keys = round_keys(key)
    state = list((block ^ keys[0]).to_bytes(16, "big"))
    for number in range(1, 11):
        state = [SBOX[b] for b in state]
        state = [state[(4 * (column + row) + row) % 16] for column in range(4) for row in range(4)]
        if number != 10:
            mixed = []
            for column in range(4):
                a = state[4 * column:4 * column + 4]
                mixed += [xtime(a[0]) ^ xtime(a[1]) ^ a[1] ^ a[2] ^ a[3],
                          a[0] ^ xtime(a[1]) ^ xtime(a[2]) ^ a[2] ^ a[3],
                          a[0] ^ a[1] ^ xtime(a[2]) ^ xtime(a[3]) ^ a[3],
                          xtime(a[0]) ^ a[0] ^ a[1] ^ a[2] ^ xtime(a[3])]
            state = mixed
        state = [b ^ k for b, k in zip(state, keys[number].to_bytes(16, "big"))]
    return int.from_bytes(bytes(state), "big")


def cmac_double(value):
    doubled = (value << 1) & ((1 << 128) - 1)
    return doubled ^ 0x87 if value >> 127 else doubled


def key_values(key):
    k1 = cmac_double(aes_encrypt(key, 0))
    values = {"key": key, "K1": k1, "K2": cmac_double(k1)}
    for number, value in enumerate(round_keys(key)[1:], 1):
        values[f"round key {number}"] = value
    return values


def reverse32(value):
    return int(f"{value:032b}"[::-1], 2)


# Every 32-bit slice of every value, in both bit orders
def slice_table(keys):
    table = {}
    for index, key in enumerate(keys):
        for label, value in key_values(key).items():
            for offset in range(97):
                word = (value >> offset) & 0xFFFFFFFF
                table.setdefault(word, f"key {index} {label}")
                table.setdefault(reverse32(word), f"key {index} {label}, bit-reversed")
    return table


# Keys whose slices are all far from constant, so that cleared or regular registers never match
def pick_keys(rng):
    keys = []
    while len(keys) < 2:
        key = rng.getrandbits(128)
        plain = True
        for value in key_values(key).values():
            for offset in range(97):
                ones = bin((value >> offset) & 0xFFFFFFFF).count("1")
                plain = plain and 8 <= ones <= 24
        if plain:
            keys.append(key)
    return keys


def find_slices(bits, table):
    hits = []
    word = 0
    for position, bit in enumerate(bits):
        word = ((word << 1) | bit) & 0xFFFFFFFF
        if position >= 31 and word in table:
            hits.append((position - 31, table[word]))
    return hits


# SLOT PROGRAM
# Each slot samples scan_out, then applies scan_en and scan_in and pulses the clocks it names.
# In shift segments the two clocks pulse on different slots (core on 4 of 5, fabric on 2 of 3),
# so a chain moves exactly with the edges of its own clock.

class Program:
    def __init__(self, chains):
        self.chains = chains
        self.slots = []
        self.segments = []

    def domain(self, chain):
        return 0 if chain["clock"] == "clk_core" else 1

    def capture(self, probe):
        self.slots.append((probe, 0, 1, 1, [0] * CHAINS))

    def idle(self, probe):
        self.slots.append((probe, 1, 0, 0, [0] * CHAINS))

    def shift(self, name, inputs, edges):
        done = [0, 0]
        first = len(self.slots)
        counts = []
        number = 0
        while True:
            pulse = [number % 5 != 4 and done[0] < edges[0], number % 3 != 2 and done[1] < edges[1]]
            scan_in = [0] * CHAINS
            for chain in self.chains:
                own = done[self.domain(chain)]
                stream = inputs[chain["index"]]
                scan_in[chain["index"]] = stream[own] if own < len(stream) else 0
            self.slots.append((0, 1, int(pulse[0]), int(pulse[1]), scan_in))
            counts.append(list(done))
            if not any(pulse) and done[0] >= edges[0] and done[1] >= edges[1]:
                break
            done = [done[0] + pulse[0], done[1] + pulse[1]]
            number += 1
        self.segments.append({"name": name, "first": first, "counts": counts, "inputs": inputs})

    def words(self):
        for probe, scan_en, core, fabric, scan_in in self.slots:
            value = sum(bit << index for index, bit in enumerate(scan_in))
            yield f"{probe:01b}{scan_en:01b}{core:01b}{fabric:01b}{value:08b}"


def flush_pattern(length):
    marker = [1, 1, 1, 0, 1]
    return (marker + [0, 0, 1, 1] * (length // 4 + 2))[:length]


# Scan state that makes both key groups read the key IDs under test and lines up the capture
# registers of one group to load the data, as a functional fetch would. Every other flop, the
# macro write enables among them, is loaded low.
CAPTURE_REGISTERS = [
    "u_key_bank.mem_enable",
    "u_key_bank.mem_read",
    "u_key_bank.g_addr[0].addr_store",
    "u_key_bank.g_addr[1].addr_store",
    "u_key_bank.stage_valid",
    "u_key_bank.stage_group",
    "u_key_bank.walk_done",
]


def capture_value(base, bit, group, addresses):
    match = re.fullmatch(r"u_key_bank\.g_addr\[(\d)\]\.addr_store", base)
    if match:
        return (addresses[int(match.group(1))] >> bit) & 1
    return group if base == "u_key_bank.stage_group" else 1


def capture_image(chains, group, addresses):
    images = {}
    found = set()
    for chain in chains:
        image = []
        for name in chain["flops"]:
            base, bit = register_bit(name)
            value = 0
            if base in CAPTURE_REGISTERS:
                value = capture_value(base, bit, group, addresses)
                found.add(base)
            image.append(value)
        images[chain["index"]] = image
    return images, [base for base in CAPTURE_REGISTERS if base not in found]


# BUILD AND RUN

def run_logged(command, log, cwd=None, env=None, timeout=None):
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=cwd, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{Path(str(command[0])).name} ran past {timeout} s (see {log})")
    return result.returncode


def cell_models(args, out):
    liberty = Path(args.pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    models = out / "cells.v"
    # The clock gates have no function in the Liberty file, so tb/scan models them.
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"
    if run_logged([args.yosys, "-q", "-p", script], out / "cells.log",
                  env=dict(os.environ, TMPDIR="/tmp")) != 0:
        raise RuntimeError(f"yosys could not read {liberty} (see {out / 'cells.log'})")
    return models


def probe_include(instances, out):
    lines = ["task automatic probe_macros();"]
    for name in sorted(name for name, (cell, pins) in instances.items() if cell == KEY_MACRO):
        lines.append(f'  $fdisplay(response, "p {name} %h", dut.\\{name} .A_DOUT);')
    lines.append("endtask")
    (out / "scan_probe.svh").write_text("\n".join(lines) + "\n")
    return len(lines) - 2


def build(args, out, models):
    sram = Path(args.pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    command = [args.verilator, "--binary", "--timing", "-j", args.jobs, "--top-module", BENCH_TOP,
               "-Mdir", out / "obj", "-o", BENCH_TOP, "-DFUNCTIONAL", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1", f"-I{out}"]
    command += [sram / name for name in SRAM_MODELS]
    command += [models, ROOT / BENCH_FILES[0], args.netlist, ROOT / BENCH_FILES[1], ROOT / BENCH_FILES[2]]
    if run_logged(command, out / "build.log") != 0:
        raise RuntimeError(f"verilator failed (see {out / 'build.log'})")
    return out / "obj" / BENCH_TOP


def read_response(path):
    samples = []
    probes = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "s":
            samples.append([int(bit) for bit in reversed(fields[1])])
        elif fields[0] == "p":
            probes.append((len(samples) - 1, fields[1], int(fields[2], 16)))
    return samples, probes


# CHECKS

class Result:
    def __init__(self):
        self.failures = []
        self.notes = []
        self.context = ""

    def fail(self, part, message):
        self.failures.append(f"SCAN FAIL {part}: {message}{self.context}")

    def note(self, message):
        self.notes.append(message)


# Compares a shift segment with the chain content known before it and with what was shifted
# in. Returns each chain's first samples, which are the chain's content before the segment, in
# shift order.
def check_segment(program, segment, samples, content, result, part):
    unloaded = {}
    for chain in program.chains:
        index = chain["index"]
        length = chain["length"]
        domain = program.domain(chain)
        stream = segment["inputs"][index]
        seen = {}
        for offset, counts in enumerate(segment["counts"]):
            edges = counts[domain]
            value = samples[segment["first"] + offset][index]
            if edges in seen and seen[edges] != value:
                result.fail(part, f"{segment['name']}: chain {index} changed without an edge of {chain['clock']}")
                break
            seen[edges] = value
        image = [seen.get(length - 1 - position) for position in range(length)]
        unloaded[index] = image
        mismatches = []
        for edges, value in sorted(seen.items()):
            if edges < length:
                known = content.get(index)
                expected = None if known is None else known[length - 1 - edges]
            else:
                expected = stream[edges - length] if edges - length < len(stream) else 0
            if expected is not None and value != expected:
                mismatches.append(edges)
        if mismatches:
            delay = measured_delay(seen, stream)
            found = f"the input appears after {delay} edges" if delay is not None else "the input never appears"
            result.fail(part, f"{segment['name']}: chain {index} ({chain['clock']}, length {length}) differs "
                              f"after {mismatches[0]} edges, {len(mismatches)} samples in all; {found}")
        total = max(seen) if seen else 0
        shifted = [stream[k] if k < len(stream) else 0 for k in range(total)]
        content[index] = [shifted[total - 1 - position] for position in range(length)] if total >= length else None
    return unloaded


def measured_delay(seen, stream):
    last = max(seen)
    for delay in range(0, last + 1):
        span = [edges for edges in seen if edges >= delay and edges - delay < len(stream)]
        if len(span) > 32 and all(seen[edges] == stream[edges - delay] for edges in span):
            return delay
    return None


# A slice that matches key material is a leak when its bits depend on the key: the same segment
# of the run with the other key pair (other) must hold different bits there. Bits that come out
# the same with other keys are control state that matches a slice by chance (on one layout, eight
# ones of a host's request and synchronizer flops among cleared staging flops); they are noted
# and not counted.
def search_image(chains, image, table, label, result, other):
    spans = {}
    chance = {}

    def record(where, first, last, what, same):
        span = (chance if same else spans).setdefault((where, what), [first, last, 0])
        span[0] = min(span[0], first)
        span[1] = max(span[1], last)
        span[2] += 1

    for chain in chains:
        bits = image[chain["index"]]
        other_bits = other[chain["index"]]
        if any(bit is None for bit in bits):
            result.fail("leak", f"{label}: chain {chain['index']} was not unloaded completely")
            continue
        for position, what in find_slices(bits, table):
            same = bits[position:position + 32] == other_bits[position:position + 32]
            record(("chain", chain["index"]), position, position + 31, what, same)

    # The same bits ordered by register and bit, since stitching by placement scatters a register
    def by_register(unloaded):
        registers = {}
        for chain in chains:
            for name, bit in zip(chain["flops"], unloaded[chain["index"]]):
                base, index = register_bit(name)
                registers.setdefault(base, {})[index] = bit
        return registers

    registers = by_register(image)
    other_registers = by_register(other)
    for base, bits in sorted(registers.items()):
        indices = sorted(bits)
        run = []
        for index in indices + [None]:
            if run and (index is None or index != run[-1] + 1):
                if len(run) >= 32:
                    window = [bits[k] for k in reversed(run)]
                    other_window = [other_registers.get(base, {}).get(k) for k in reversed(run)]
                    for position, what in find_slices(window, table):
                        high = run[-1 - position]
                        same = window[position:position + 32] == other_window[position:position + 32]
                        record(("register", base), high - 31, high, what, same)
                run = []
            if index is not None:
                run.append(index)

    def place_of(kind, where, first, last):
        if kind == "chain":
            flops = next(c["flops"] for c in chains if c["index"] == where)
            return f"chain {where} positions {first} to {last} ({flops[first]} to {flops[last]})"
        return f"register {where} bits {last}:{first}"

    for ((kind, where), what), (first, last, count) in sorted(spans.items(), key=str):
        result.fail("leak", f"{label}: {place_of(kind, where, first, last)} holds {count} slices of {what}")
    for ((kind, where), what), (first, last, count) in sorted(chance.items(), key=str):
        result.note(f"{label}: {place_of(kind, where, first, last)} matches {count} slices of {what}, "
                    f"with the same bits under the other key pair, so not key material{result.context}")


def write_registers(chains, image, path):
    registers = {}
    for chain in chains:
        for name, bit in zip(chain["flops"], image[chain["index"]]):
            base, index = register_bit(name)
            registers.setdefault(base, {})[index] = bit
    with open(path, "w") as handle:
        for base, bits in sorted(registers.items()):
            value = sum((bit or 0) << index for index, bit in bits.items())
            handle.write(f"{base} {max(bits) + 1} {value:x}\n")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched tsr netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitch stage")
    parser.add_argument("--out", required=True, help="folder for the build, logs and results")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", default="4")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ["result.txt"] + [f"scan_response_{entry}{suffix}.txt" for entry in ENTRIES for suffix in ("", "_other")]:
        (out / stale).unlink(missing_ok=True)
    result = Result()
    start = time.time()
    rng = random.Random(args.seed)

    # STRUCTURE
    chains = read_chains(args.chains)
    if sorted(chain["index"] for chain in chains) != list(range(CHAINS)):
        result.fail("structure", f"the report lists chains {[chain['index'] for chain in chains]}, "
                                 f"expected 0 to {CHAINS - 1}")
    for chain in chains:
        if chain["clock"] not in ("clk_core", "clk_fabric"):
            raise ValueError(f"chain {chain['index']} has clock {chain['clock']}")
    instances = read_netlist(args.netlist)
    drivers = net_drivers(instances)
    scan_flops = {name for name, (cell, pins) in instances.items() if SCAN_FLOP.match(cell)}
    listed = set()
    for chain in chains:
        flops, faults = trace_chain(instances, drivers, chain["index"])
        for fault in faults:
            result.fail("structure", f"chain {chain['index']}: {fault}")
        if flops != chain["flops"]:
            first = next((k for k, (a, b) in enumerate(zip(flops, chain["flops"])) if a != b),
                         min(len(flops), len(chain["flops"])))
            result.fail("structure", f"chain {chain['index']}: the netlist holds {len(flops)} flops and the report "
                                     f"{chain['length']}; they first differ at position {first}")
        listed.update(chain["flops"])
    if scan_flops - listed:
        result.fail("structure", f"{len(scan_flops - listed)} scan flops are in no chain of the report, "
                                 f"e.g. {sorted(scan_flops - listed)[0]}")
    result.note(f"netlist {args.netlist}: {len(instances)} instances, {len(scan_flops)} scan flops")

    # KEYS AND SLOTS
    # The unload after the exchanges comes first. The capture runs follow while the key macros
    # still hold what shifting has left of the keys, and the flush comes last.
    keys = pick_keys(rng)
    key_ids = [rng.randrange(1, 256), rng.randrange(257, 512)]
    table = slice_table(keys)
    # Every entry runs again with a second key pair under the same IDs, stimulus and seed, so
    # that a slice found in one run can be told from bits that do not follow the key.
    other_keys = pick_keys(random.Random(f"{args.seed} other key pair"))
    key_sets = [keys, other_keys]
    tables = [table, slice_table(other_keys)]
    if set(keys) & set(other_keys):
        raise ValueError("the two key pairs share a key")
    program = Program(chains)
    longest = [max([c["length"] for c in chains if program.domain(c) == d] or [0]) for d in (0, 1)]
    zeros = {chain["index"]: [] for chain in chains}
    program.capture(probe=0)
    program.shift("unload", zeros, longest)
    capture_runs = []
    for group in (0, 1):
        images, missing = capture_image(chains, group, [key_ids[0] & 0xFF, key_ids[1] & 0xFF])
        if missing:
            result.fail("capture", f"no flops named {', '.join(missing)}, so the capture state cannot be set")
            continue
        loads = {}
        for chain in chains:
            edges = longest[program.domain(chain)]
            image = images[chain["index"]]
            loads[chain["index"]] = [image[edges - 1 - k] if edges - 1 - k < chain["length"] else 0
                                     for k in range(edges)]
        program.shift(f"capture load {group}", loads, longest)
        probed = len(program.slots)
        program.idle(probe=1)
        program.capture(probe=1)
        program.capture(probe=0)
        program.shift(f"capture unload {group}", zeros, longest)
        capture_runs.append((group, probed))
    inputs = {}
    for chain in chains:
        length = chain["length"]
        load = [rng.getrandbits(1) for _ in range(length)]
        inputs[chain["index"]] = flush_pattern(length) + load
    program.shift("flush", inputs, [3 * longest[0], 3 * longest[1]])
    if len(program.slots) > SLOT_LIMIT:
        raise ValueError(f"{len(program.slots)} slots, the bench holds {SLOT_LIMIT}")
    (out / "scan_stimulus.mem").write_text("\n".join(program.words()) + "\n")

    # SIMULATION
    models = cell_models(args, out)
    probes_built = probe_include(instances, out)
    binary = build(args, out, models)
    built = time.time()
    segments = {segment["name"]: segment for segment in program.segments}
    for entry, entry_context in ENTRIES.items():
        # Both key pairs' runs first, since each run's leak search reads the other's unload
        runs = []
        for number, pair in enumerate(key_sets):
            suffix = ("", "_other")[number]
            result.context = entry_context + ("", ", other key pair")[number]
            sim_log = out / f"sim_{entry}{suffix}.log"
            response = f"scan_response_{entry}{suffix}.txt"
            plusargs = [f"+slots={len(program.slots)}", f"+key0={pair[0]:032x}", f"+key1={pair[1]:032x}",
                        f"+id0={key_ids[0]}", f"+id1={key_ids[1]}", f"+seed={args.seed}", f"+entry={entry}",
                        "+stimulus=scan_stimulus.mem", f"+response={response}",
                        "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
            code = run_logged([binary.resolve()] + plusargs, sim_log, cwd=out, timeout=SIM_TIMEOUT)
            log = sim_log.read_text()
            if code != 0 or "SCAN BENCH DONE" not in log and "SCAN BENCH FAIL" not in log:
                raise RuntimeError(f"the simulation ended without a verdict (see {sim_log})")
            for line in log.splitlines():
                if line.startswith("SCAN BENCH FAIL"):
                    result.fail("exchange", line[len("SCAN BENCH FAIL "):])
                if line.startswith("SCAN BENCH exchange"):
                    result.note(line[len("SCAN BENCH "):] + result.context)
                if line.startswith("SCAN BENCH entry") and number == 0:
                    result.note(line[len("SCAN BENCH "):])
                if line.startswith("SCAN BENCH K1"):
                    index, value = line.split()[3:5]
                    if int(value, 16) != key_values(pair[int(index)])["K1"]:
                        result.fail("exchange", f"K1 of key {index} differs between the bench and the driver")
            samples, probes = read_response(out / response)
            if len(samples) != len(program.slots):
                raise RuntimeError(f"{len(samples)} samples for {len(program.slots)} slots")
            runs.append((samples, probes))

        # Each segment's unload of a run, without its checks, for the other run's search
        def unloaded(number, name):
            return check_segment(program, segments[name], runs[number][0], {}, Result(), "flush")

        for number, (samples, probes) in enumerate(runs):
            suffix = ("", "_other")[number]
            context = entry_context + ("", ", other key pair")[number]
            result.context = context
            table = tables[number]
            other = 1 - number

            # DR-5: UNLOAD AFTER THE EXCHANGES
            content = {}
            image = check_segment(program, segments["unload"], samples, content, result, "flush")
            search_image(chains, image, table, "unload after the exchanges", result, unloaded(other, "unload"))
            write_registers(chains, image, out / f"unload_registers_{entry}{suffix}.txt")
            commit_bits = [bit for chain in chains for name, bit in zip(chain["flops"], image[chain["index"]])
                           if register_bit(name)[0] == COMMIT_REGISTER]
            if not commit_bits:
                result.fail("leak", f"no flops named {COMMIT_REGISTER}, so the commit register cannot be read")
            else:
                result.note(f"unload after the exchanges: {COMMIT_REGISTER} holds {sum(bit == 1 for bit in commit_bits)} "
                            f"ones in {len(commit_bits)} bits{context}")

            # R2-5: CAPTURE IN TEST MODE
            # A capture register takes its macro's output unchanged, so nothing that the key macros
            # put out around the two capture edges may show up in the unload, key or not.
            for group, probed in capture_runs:
                check_segment(program, segments[f"capture load {group}"], samples, content, result, "flush")
                outputs = [(name, value) for slot, name, value in probes if probed <= slot <= probed + 1]
                capture_table = dict(table)
                shown = set()
                data = 0
                for name, value in outputs:
                    bits = [(value >> (63 - k)) & 1 for k in range(64)]
                    shown.update(what for position, what in find_slices(bits, table))
                    for offset in range(33):
                        word = (value >> offset) & 0xFFFFFFFF
                        if 8 <= bin(word).count("1") <= 24:
                            data += 1
                            capture_table.setdefault(word, f"the output of {name}")
                            capture_table.setdefault(reverse32(word), f"the output of {name}, bit-reversed")
                if not data:
                    result.fail("capture", f"group {group}: the key macros put out no data around the capture edges")
                result.note(f"capture run {group}: the key macros put out "
                            + (", ".join(sorted(shown)) if shown else "data other than key material") + context)
                content = {}
                image = check_segment(program, segments[f"capture unload {group}"], samples, content, result, "flush")
                search_image(chains, image, capture_table, f"unload after a capture in key group {group}", result,
                             unloaded(other, f"capture unload {group}"))

            # FLUSH AND LOAD
            check_segment(program, segments["flush"], samples, content, result, "flush")

    result.context = ""
    simulated = time.time()

    # REPORT
    result.note(f"keys: ID {key_ids[0]} and ID {key_ids[1]}, {len(tables[0])} and {len(tables[1])} slices "
                f"searched for the two key pairs")
    result.note(f"{len(program.slots)} slots of 50 ns, {probes_built} key macros probed")
    result.note(f"build {built - start:.0f} s, simulation {simulated - built:.0f} s for {len(ENTRIES)} entries "
                f"with {len(key_sets)} key pairs each")
    result.note("chain  clock       length")
    for chain in sorted(chains, key=lambda c: c["index"]):
        result.note(f"{chain['index']:5d}  {chain['clock']:10s}  {chain['length']:6d}")
    verdict = "SCAN SIM PASS" if not result.failures else f"SCAN SIM FAIL ({len(result.failures)} failures)"
    printed = result.failures[:40]
    if len(result.failures) > len(printed):
        printed.append(f"... {len(result.failures) - len(printed)} more")
    text = "\n".join(result.notes + printed + [verdict]) + "\n"
    (out / "result.txt").write_text(text)
    print(text, end="")
    return 0 if not result.failures else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError) as error:
        print(f"SCAN FAIL setup: {error}")
        print("SCAN SIM FAIL (the check could not run)")
        sys.exit(2)
