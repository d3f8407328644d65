#!/usr/bin/env python3

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from read_stil import block_end, read_chains, tokens, unquote  # noqa: E402

DOMAINS = ["dsp", "fec", "ring"]
SELECTS = {"dsp": "01", "fec": "10", "ring": "11"}
DRIVE = {"D": 0, "U": 1, "Z": 2, "N": 3}
FS_PER_NS = 1000000
MAX_EVENTS = 1 << 18

# event kinds of the vector file
KIND_DRIVE = 0
KIND_STROBE = 1
KIND_WINDOW = 2
KIND_SNAPSHOT = 3


class StilError(Exception):
    pass


def parse_time(word):
    found = re.fullmatch(r"'([0-9.]+)(ns|ps)'", word)
    if not found:
        raise StilError(f"time {word} not understood")
    scale = FS_PER_NS if found.group(2) == "ns" else FS_PER_NS // 1000
    return round(float(found.group(1)) * scale)


def expect(words, index, word):
    if index >= len(words) or words[index] != word:
        seen = words[index] if index < len(words) else "end of file"
        raise StilError(f"expected '{word}', found '{seen}' near token {index}")


class Stil:
    def __init__(self, text):
        self.words = tokens(text)
        self.signals = {}
        self.order = []
        self.groups = {}
        self.tables = {}
        self.macros = {}
        self.procedures = {}
        self.chains = read_chains(self.words)
        for chain in self.chains:
            if not re.fullmatch(r"scan_in\[\d+\]", chain["in"]):
                raise StilError(f"{chain['name']}: scan input {chain['in']} not understood")
        self.chains.sort(key=lambda chain: int(re.search(r"\d+", chain["in"]).group()))
        self.parse()

    # top level
    def parse(self):
        words = self.words
        index = 0
        if words[:3] != ["STIL", "1.0", ";"]:
            raise StilError("file does not start with 'STIL 1.0;'")
        index = 3
        while index < len(words):
            keyword = words[index]
            start = index + 1
            if keyword in ("Header", "ScanStructures"):
                expect(words, start, "{")
                index = block_end(words, start) + 1
                continue
            if keyword in ("Timing", "MacroDefs", "Procedures") and words[start] != "{":
                raise StilError(f"named {keyword} blocks are not supported")
            expect(words, start, "{")
            end = block_end(words, start)
            if keyword == "Signals":
                self.read_signals(start + 1, end)
            elif keyword == "SignalGroups":
                self.read_groups(start + 1, end)
            elif keyword == "Timing":
                self.read_timing(start + 1, end)
            elif keyword == "MacroDefs":
                self.read_definitions(start + 1, end, self.macros)
            elif keyword == "Procedures":
                self.read_definitions(start + 1, end, self.procedures)
            else:
                raise StilError(f"top-level block {keyword} not supported")
            index = end + 1
        if not self.signals or not self.tables or "load_unload" not in self.procedures:
            raise StilError("Signals, Timing or the load_unload procedure missing")

    def read_signals(self, index, end):
        words = self.words
        while index < end:
            name = unquote(words[index])
            direction = words[index + 1]
            if direction not in ("In", "Out"):
                raise StilError(f"signal {name}: direction {direction} not supported")
            self.signals[name] = direction
            self.order.append(name)
            index += 2
            if words[index] == "{":
                index = block_end(words, index) + 1
            else:
                expect(words, index, ";")
                index += 1

    def read_groups(self, index, end):
        words = self.words
        while index < end:
            name = unquote(words[index])
            expect(words, index + 1, "=")
            stop = words.index(";", index)
            members = [unquote(word) for word in words[index + 2:stop] if word.startswith('"')]
            for member in members:
                if member not in self.signals:
                    raise StilError(f"group {name}: unknown signal {member}")
            self.groups[name] = members
            index = stop + 1

    def resolve(self, name):
        if name in self.signals:
            return [name]
        if name in self.groups:
            return self.groups[name]
        raise StilError(f"unknown signal or group {name}")

    def read_timing(self, index, end):
        words = self.words
        while index < end:
            if words[index] != "WaveformTable":
                raise StilError(f"Timing: {words[index]} not supported")
            name = unquote(words[index + 1])
            expect(words, index + 2, "{")
            close = block_end(words, index + 2)
            table = {"period": None, "waves": {}}
            inner = index + 3
            while inner < close:
                if words[inner] == "Period":
                    table["period"] = parse_time(words[inner + 1])
                    expect(words, inner + 2, ";")
                    inner += 3
                elif words[inner] == "Waveforms":
                    expect(words, inner + 1, "{")
                    stop = block_end(words, inner + 1)
                    self.read_waveforms(table, inner + 2, stop)
                    inner = stop + 1
                else:
                    raise StilError(f"WaveformTable {name}: {words[inner]} not supported")
            if table["period"] is None:
                raise StilError(f"WaveformTable {name} has no Period")
            self.tables[name] = table
            index = close + 1

    def read_waveforms(self, table, index, end):
        words = self.words
        while index < end:
            signals = self.resolve(unquote(words[index]))
            expect(words, index + 1, "{")
            close = block_end(words, index + 1)
            inner = index + 2
            while inner < close:
                characters = words[inner]
                expect(words, inner + 1, "{")
                stop = block_end(words, inner + 1)
                events = []
                position = inner + 2
                while position < stop:
                    time = parse_time(words[position])
                    semicolon = words.index(";", position)
                    if semicolon != position + 2:
                        raise StilError(f"waveform {characters}: event list at {words[position]} not understood")
                    choices = words[position + 1].split("/")
                    if len(choices) not in (1, len(characters)):
                        raise StilError(f"waveform {characters}: {len(choices)} events for {len(characters)} characters")
                    events.append((time, choices))
                    position = semicolon + 1
                for signal in signals:
                    waves = table["waves"].setdefault(signal, {})
                    for number, character in enumerate(characters):
                        if character in waves:
                            raise StilError(f"waveform character {character} of {signal} defined twice")
                        waves[character] = [(time, choices[number if len(choices) > 1 else 0])
                                            for time, choices in events]
                inner = stop + 1
            index = close + 1

    def read_definitions(self, index, end, store):
        words = self.words
        while index < end:
            name = unquote(words[index])
            expect(words, index + 1, "{")
            close = block_end(words, index + 1)
            store[name] = self.statements(index + 2, close)
            index = close + 1

    def statements(self, index, end):
        words = self.words
        result = []
        while index < end:
            word = words[index]
            if word == "Ann":
                index += 2
            elif word == "W" or word == "WaveformTable":
                table = unquote(words[index + 1])
                if table not in self.tables:
                    raise StilError(f"WaveformTable {table} not defined")
                expect(words, index + 2, ";")
                result.append(("W", table))
                index += 3
            elif word in ("V", "Vector", "C", "Condition"):
                expect(words, index + 1, "{")
                close = block_end(words, index + 1)
                result.append((word[0], self.assignments(index + 2, close)))
                index = close + 1
            elif word == "Loop":
                count = words[index + 1]
                if not count.isdigit():
                    raise StilError(f"Loop count {count} not understood")
                expect(words, index + 2, "{")
                close = block_end(words, index + 2)
                result.append(("Loop", int(count), self.statements(index + 3, close)))
                index = close + 1
            elif word == "Shift":
                expect(words, index + 1, "{")
                close = block_end(words, index + 1)
                result.append(("Shift", self.statements(index + 2, close)))
                index = close + 1
            else:
                raise StilError(f"statement {word} not supported")
        return result

    def assignments(self, index, end):
        words = self.words
        result = []
        while index < end:
            signals = self.resolve(unquote(words[index]))
            expect(words, index + 1, "=")
            stop = words.index(";", index)
            if stop > end:
                raise StilError(f"assignment to {words[index]} not closed")
            characters = ""
            parts = words[index + 2:stop]
            position = 0
            while position < len(parts):
                repeat = re.fullmatch(r"\\r(\d+)", parts[position])
                if repeat:
                    if position + 1 >= len(parts):
                        raise StilError(f"repeat without data for {words[index]}")
                    characters += parts[position + 1] * int(repeat.group(1))
                    position += 2
                else:
                    characters += parts[position]
                    position += 1
            if len(characters) != len(signals):
                raise StilError(f"{words[index]}: {len(characters)} characters for {len(signals)} signals")
            result.append(list(zip(signals, characters)))
            index = stop + 1
        return result


class Expander:
    """Runs macros and procedures into timed events. Every signal keeps its last waveform
    character across calls, as a tester pin would."""

    def __init__(self, stil):
        self.stil = stil
        self.inputs = [name for name in stil.order if stil.signals[name] == "In"]
        self.outputs = [name for name in stil.order if stil.signals[name] == "Out"]
        self.input_index = {name: number for number, name in enumerate(self.inputs)}
        self.output_index = {name: number for number, name in enumerate(self.outputs)}
        self.state = {}
        self.driven = {}
        self.table = None
        self.time = 0
        self.vectors = 0
        self.events = []
        self.strobes = []
        self.where = ""

    def macro(self, name):
        if name not in self.stil.macros:
            raise StilError(f"macro {name} not defined")
        self.where = name
        self.run(self.stil.macros[name], {})

    def call(self, name, parameters):
        if name not in self.stil.procedures:
            raise StilError(f"procedure {name} not defined")
        self.where = name
        data = {}
        for reference, items in parameters.items():
            signals = self.stil.resolve(reference)
            if len(items) % len(signals):
                raise StilError(f"{name}: {len(items)} data for the {len(signals)} signals of {reference}")
            for number, item in enumerate(items):
                data.setdefault(signals[number % len(signals)], []).append(item)
        self.run(self.stil.procedures[name], data)
        left = [signal for signal, items in data.items() if items]
        if left:
            raise StilError(f"{name}: data left over for {left[0]} and {len(left) - 1} more signals")

    def run(self, statements, data):
        for statement in statements:
            kind = statement[0]
            if kind == "W":
                self.table = statement[1]
            elif kind in ("C", "V"):
                self.assign(statement[1], data)
                if kind == "V":
                    self.vector()
            elif kind == "Loop":
                for _ in range(statement[1]):
                    self.run(statement[2], data)
            elif kind == "Shift":
                users = self.parameter_signals(statement[1])
                counts = {len(data.get(signal, [])) for signal in users}
                if not users or len(counts) != 1 or 0 in counts:
                    raise StilError(f"{self.where}: Shift data of unequal or zero length ({sorted(counts)})")
                for _ in range(counts.pop()):
                    self.run(statement[1], data)

    def parameter_signals(self, statements):
        found = set()
        for statement in statements:
            if statement[0] in ("C", "V"):
                for group in statement[1]:
                    found.update(signal for signal, character in group if character == "#")
            elif statement[0] == "Loop":
                found |= self.parameter_signals(statement[2])
            elif statement[0] == "Shift":
                found |= self.parameter_signals(statement[1])
        return found

    def assign(self, groups, data):
        for group in groups:
            for signal, character in group:
                tag = None
                if character == "#":
                    if not data.get(signal):
                        raise StilError(f"{self.where}: no data left for # of {signal}")
                    character, tag = data[signal].pop(0)
                self.state[signal] = (character, tag)

    def vector(self):
        if self.table is None:
            raise StilError(f"{self.where}: vector before any WaveformTable")
        table = self.stil.tables[self.table]
        for signal in self.inputs + self.outputs:
            if signal not in self.state:
                if signal in self.input_index:
                    raise StilError(f"{self.where}: input {signal} has no value at vector {self.vectors}")
                continue
            character, tag = self.state[signal]
            waves = table["waves"].get(signal, {})
            if character not in waves:
                raise StilError(f"{self.where}: waveform character {character} of {signal} "
                                f"not in WaveformTable {self.table}")
            for offset, event in waves[character]:
                when = self.time + offset
                if signal in self.input_index:
                    if event not in DRIVE:
                        raise StilError(f"{self.where}: drive event {event} of {signal} not supported")
                    value = DRIVE[event]
                    if self.driven.get(signal) != value:
                        self.driven[signal] = value
                        self.events.append((when, KIND_DRIVE, self.input_index[signal], value))
                elif event in ("L", "H"):
                    self.events.append((when, KIND_STROBE, self.output_index[signal], int(event == "H")))
                    self.strobes.append((signal, event, tag))
                elif event != "X":
                    raise StilError(f"{self.where}: compare event {event} of {signal} not supported")
        self.time += table["period"]
        self.vectors += 1

    def mark(self, kind, value):
        self.events.append((self.time, kind, 0, value))

    def drive_at(self, time):
        values = {}
        for when, kind, index, value in sorted(self.events, key=lambda event: event[0]):
            if when > time:
                break
            if kind == KIND_DRIVE:
                values[self.inputs[index]] = value
        return values


# pattern of one domain: test setup, load, capture, unload
def build(stil, domain, seed, expected):
    chains = stil.chains
    longest = max(chain["length"] for chain in chains)
    generator = random.Random(seed * 7919 + DOMAINS.index(domain))

    load = {}
    first = {}
    for chain in chains:
        bits = [generator.randrange(2) for _ in chain["cells"]]
        load[chain["name"]] = bits
        padding = [("0", None)] * (longest - len(bits))
        first[chain["in"]] = padding + [(str(bit), None) for bit in reversed(bits)]
        first[chain["out"]] = [("X", None)] * longest

    data_inputs = stil.groups.get("data_inputs", [])
    data_outputs = stil.groups.get("data_outputs", [])
    capture_data = {"data_inputs": [(str(generator.randrange(2)), None) for _ in data_inputs],
                    "data_outputs": [("X", None)] * len(data_outputs)}

    second = {}
    for chain in chains:
        bits = [generator.randrange(2) for _ in chain["cells"]]
        padding = [("0", None)] * (longest - len(bits))
        second[chain["in"]] = padding + [(str(bit), None) for bit in reversed(bits)]
        column = []
        for position in reversed(range(len(chain["cells"]))):
            value = expected(chain, position, load[chain["name"]])
            column.append(("X" if value is None else "LH"[value], (chain["name"], position)))
        second[chain["out"]] = column + [("X", None)] * (longest - len(column))

    expander = Expander(stil)
    expander.macro("test_setup")
    expander.call("load_unload", first)
    expander.mark(KIND_SNAPSHOT, 0)
    start = expander.time
    expander.mark(KIND_WINDOW, 1)
    expander.call(f"capture_{domain}", capture_data)
    expander.mark(KIND_WINDOW, 0)
    expander.mark(KIND_SNAPSHOT, 1)
    end = expander.time
    expander.call("load_unload", second)
    return expander, load, chains, (start, end)


def cell_values(chains, load):
    values = []
    for chain in chains:
        for (name, parity), bit in zip(chain["cells"], load[chain["name"]]):
            values.append(bit ^ parity)
    return values


def netlist_ports(netlist):
    with open(netlist) as file:
        text = file.read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text[:200000],
                                              flags=re.M):
        for name in names.split(","):
            ports[name.strip()] = width
    roots = {}
    for domain in DOMAINS:
        found = re.search(r"\\occ_%s/u_mux/u_mux\s*\(.*?\.X\(([^)]+)\)" % domain, text, flags=re.S)
        if not found:
            raise StilError(f"no clock mux of occ_{domain} in {netlist}")
        roots[domain] = found.group(1).strip()
    flops = set(re.findall(r"^\s*owncheck_sdf\w+\s+\\?(\S+)\s", text, flags=re.M))

    # scan flops whose clock passes a functional clock gate on its way from the controller
    clock_of = {}
    for found in re.finditer(r"^\s*owncheck_sdf\w+\s+\\?(\S+)\s+\((.*?)\);", text, flags=re.M | re.S):
        pin = re.search(r"\.CLK\(([^)]+)\)", found.group(2))
        clock_of[found.group(1)] = pin.group(1).strip() if pin else ""
    gate_outputs = {found.group(1).strip() for found in
                    re.finditer(r"sg13g2_slgcp_\d\s+\\(?!occ_)\S+\s+\(.*?\.GCLK\(([^)]+)\)", text, flags=re.S)}
    source = {}
    for found in re.finditer(r"sg13g2_(?:buf|clkbuf|dlygate\w*)_\d+\s+\S+\s+\((.*?)\);", text, flags=re.S):
        pin_a = re.search(r"\.A\(([^)]+)\)", found.group(1))
        pin_x = re.search(r"\.X\(([^)]+)\)", found.group(1))
        if pin_a and pin_x:
            source[pin_x.group(1).strip()] = pin_a.group(1).strip()
    gated = set()
    for flop, net in clock_of.items():
        for _ in range(64):
            if net in gate_outputs:
                gated.add(flop)
                break
            if net not in source:
                break
            net = source[net]
    memories = [(found.group(2), int(found.group(3)), int(found.group(4)), found.group(5)) for found in
                re.finditer(r"^\s*(RM_IHPSG13_(1P|2P)_(\d+)x(\d+)_\w+)\s+\\?(\S+)\s+\(", text, flags=re.M)]
    return ports, roots, flops, gated, memories


# array, output registers and access ports of the kit's functional SRAM models
MEMORY_MODELS = {"1P": ("i_SRAM_1P_behavioral_bm_bist", "memory", ["dr_r"], [""]),
                 "2P": ("i_SRAM_2P_behavioral_bm_bist", "mem_arr", ["dr_a_r", "dr_b_r"], ["A_", "B_"])}


def write_memories(memories, seed, out):
    if not memories:
        raise StilError("no SRAM macro found in the netlist")
    generator = random.Random(seed * 104729 + 11)
    fill = ["task automatic fill_memories(input string folder);",
            "  logic [63:0] outputs [2];"]
    compare = ["task automatic changed_memories(input string folder, input int file, output int words, "
               "output int registers);",
               "  logic [63:0] contents [256];",
               "  logic [63:0] outputs [2];",
               "  words = 0;",
               "  registers = 0;"]
    monitors = ["logic capturing = 1'b0;",
                "int   unknown_accesses = 0;"]
    report = ["task automatic write_accesses(input int file);",
              "  $fwrite(file, \"unknown %0d\\n\", unknown_accesses);"]
    rows = []
    for number, (ports, words, width, instance) in enumerate(memories):
        core, array, registers, prefixes = MEMORY_MODELS[ports]
        path = f"dut.\\{instance} .{core}"
        digits = (width + 3) // 4

        # fill
        contents = [generator.getrandbits(width) for _ in range(words)]
        Path(out, f"memory_{number}.hex").write_text("".join(f"{word:0{digits}x}\n" for word in contents))
        fill.append(f"  $readmemh({{folder, \"/memory_{number}.hex\"}}, {path}.{array});")
        fill.append(f"  for (int word = 0; word < {words}; word++)")
        fill.append(f"    if ($isunknown({path}.{array}[word])) "
                    f"$fatal(1, \"word %0d of {instance} not filled\", word);")
        fill.append("  outputs[0] = 'x;")
        fill.append("  outputs[1] = 'x;")
        fill.append(f"  $readmemh({{folder, \"/memory_{number}_outputs.hex\"}}, outputs, 0, {len(registers) - 1});")
        values = []
        for index, register in enumerate(registers):
            values.append(generator.getrandbits(width))
            fill.append(f"  if ($isunknown(outputs[{index}][{width - 1}:0])) "
                        f"$fatal(1, \"output register {register} of {instance} not read\");")
            fill.append(f"  {path}.{register} = outputs[{index}][{width - 1}:0];")
        Path(out, f"memory_{number}_outputs.hex").write_text("".join(f"{value:016x}\n" for value in values))

        # words and output registers that differ from the fill
        compare.append(f"  $readmemh({{folder, \"/memory_{number}.hex\"}}, contents, 0, {words - 1});")
        compare.append(f"  for (int word = 0; word < {words}; word++)")
        compare.append(f"    if ({path}.{array}[word] !== contents[word][{width - 1}:0]) begin")
        compare.append(f"      if (file != 0) $fwrite(file, \"word {number} %0d {instance} %h %h\\n\", word, "
                       f"{path}.{array}[word], contents[word][{width - 1}:0]);")
        compare.append("      words++;")
        compare.append("    end")
        compare.append(f"  $readmemh({{folder, \"/memory_{number}_outputs.hex\"}}, outputs, 0, {len(registers) - 1});")
        for index, register in enumerate(registers):
            compare.append(f"  if ({path}.{register} !== outputs[{index}][{width - 1}:0]) begin")
            compare.append(f"    if (file != 0) $fwrite(file, \"register {number} {register} {instance} %h %h\\n\", "
                           f"{path}.{register}, outputs[{index}][{width - 1}:0]);")
            compare.append("    registers++;")
            compare.append("  end")

        # words addressed while the prediction pulses the captured tree, an enabled port with an unknown
        # address or enable counted apart
        monitors.append(f"bit accessed_{number} [{words}];")
        for prefix in prefixes:
            port = f"{path}.{prefix}"
            monitors.append(f"always @(posedge {port}CLK_MUX) if (capturing && {port}MEN_MUX !== 1'b0) begin")
            monitors.append(f"  if ({port}MEN_MUX !== 1'b1 || $isunknown({port}ADDR_MUX)) unknown_accesses++;")
            monitors.append(f"  else accessed_{number}[{port}ADDR_MUX] = 1'b1;")
            monitors.append("end")
        report.append(f"  for (int word = 0; word < {words}; word++)")
        report.append(f"    if (accessed_{number}[word]) $fwrite(file, \"word {number} %0d\\n\", word);")
        rows.append(f"{instance} {ports} {words}x{width} {len(registers)}")

    fill.append(f"  $display(\"{len(memories)} SRAM macros filled from %s\", folder);")
    lines = fill + ["endtask", ""] + compare + ["endtask", ""] + monitors + [""] + report + ["endtask"]
    Path(out, "stil_memories.svh").write_text("\n".join(lines) + "\n")
    Path(out, "memories.txt").write_text("".join(f"{row}\n" for row in rows))


def write_includes(stil, expander, chains, netlist, seed, out):
    ports, roots, flops, gated, memories = netlist_ports(netlist)
    write_memories(memories, seed, out)
    connections = {}
    for group, names, vector in (("In", expander.inputs, "drive"), ("Out", expander.outputs, "sense")):
        for number, name in enumerate(names):
            found = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", name)
            base, bit = found.group(1), found.group(2)
            if base not in ports:
                raise StilError(f"signal {name} is no port of the netlist")
            connections.setdefault(base, {})[int(bit) if bit else -1] = f"{vector}[{number}]"
    for port in ports:
        if port not in connections:
            raise StilError(f"port {port} of the netlist is not in the STIL Signals")
    lines = [f"localparam int INPUTS = {len(expander.inputs)};",
             f"localparam int OUTPUTS = {len(expander.outputs)};",
             "logic [INPUTS-1:0] drive;",
             "wire  [OUTPUTS-1:0] sense;",
             "hermippe_demod dut ("]
    items = []
    for base, bits in connections.items():
        if -1 in bits:
            items.append(f"  .{base} ({bits[-1]})")
        else:
            items.append(f"  .{base} ({{{', '.join(bits[bit] for bit in sorted(bits, reverse=True))}}})")
    lines.append(",\n".join(items))
    lines.append(");")
    for name in ("scan_en", "scan_clk", "test_mode"):
        lines.append(f"localparam int {name.upper()} = {expander.input_index[name]};")
    for number, domain in enumerate(DOMAINS):
        lines.append(f"assign root_clock[{number}] = dut.{roots[domain]};")
    lines.append("task automatic force_root(input int domain, input bit value);")
    lines.append("  case (domain)")
    for number, domain in enumerate(DOMAINS):
        net = f"dut.{roots[domain]}"
        lines.append(f"    {number}: if (value) force {net} = 1'b1; else force {net} = 1'b0;")
    lines.append("  endcase")
    lines.append("endtask")
    lines.append("task automatic release_roots;")
    for domain in DOMAINS:
        lines.append(f"  release dut.{roots[domain]};")
    lines.append("endtask")
    Path(out, "stil_dut.svh").write_text("\n".join(lines) + "\n")

    cells = [name for chain in chains for name, _ in chain["cells"]]
    missing = [name for name in cells if name not in flops]
    if missing:
        raise StilError(f"{len(missing)} cells of the STIL file are no scan flops of the netlist, e.g. {missing[0]}")
    lines = [f"localparam int CELLS = {len(cells)};",
             "logic [CELLS-1:0] load_value;",
             "int cell_pulses [CELLS];"]
    lines.append("task automatic read_cells(output logic [CELLS-1:0] state);")
    for number, name in enumerate(cells):
        lines.append(f"  state[{number}] = dut.\\{name} .Q;")
    lines.append("endtask")
    for number, name in enumerate(cells):
        lines.append(f"always @(posedge dut.\\{name} .CLK) if (window) cell_pulses[{number}]++;")
    lines.append("task automatic force_scan_data;")
    for number, name in enumerate(cells):
        lines.append(f"  force dut.\\{name} .SCD = load_value[{number}];")
    lines.append("endtask")
    lines.append("task automatic release_scan_data;")
    for name in cells:
        lines.append(f"  release dut.\\{name} .SCD;")
    lines.append("endtask")
    Path(out, "stil_cells.svh").write_text("\n".join(lines) + "\n")
    rows = [f"{DOMAINS.index(chain['domain']) if chain['domain'] in DOMAINS else 3} {int(name in gated)}\n"
            for chain in chains for name, _ in chain["cells"]]
    Path(out, "cell_domains.txt").write_text("".join(rows))


def write_events(expander, path):
    events = sorted(expander.events, key=lambda event: (event[0], event[1] != KIND_STROBE))
    if len(events) >= MAX_EVENTS:
        raise StilError(f"{len(events)} events, the testbench holds {MAX_EVENTS - 1}")
    with open(path, "w") as file:
        for when, kind, index, value in events:
            file.write(f"{when:016x}{kind:x}{index:04x}{value:x}\n")
    return len(events)


def domain_root_period(design, domain):
    with open(design) as file:
        clocks = json.load(file)
    for entry in clocks_of(clocks):
        if entry.get("port") == f"clk_{domain}":
            return round(float(entry["period_ns"]) * FS_PER_NS)
    raise StilError(f"no period of clk_{domain} in {design}")


def clocks_of(tree):
    if isinstance(tree, dict):
        if "port" in tree and "period_ns" in tree:
            yield tree
        for value in tree.values():
            yield from clocks_of(value)
    elif isinstance(tree, list):
        for value in tree:
            yield from clocks_of(value)


def read_bits(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


def prepare(arguments):
    stil = Stil(Path(arguments.stil).read_text())
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for domain in arguments.domains:
        if f"capture_{domain}" not in stil.procedures:
            raise StilError(f"procedure capture_{domain} not defined")
        expander, load, chains, (start, end) = build(stil, domain, arguments.seed, lambda *_: None)
        Path(out, domain).mkdir(exist_ok=True)
        if domain == arguments.domains[0]:
            write_includes(stil, expander, chains, arguments.netlist, arguments.seed, out)
        values = cell_values(chains, load)
        Path(out, domain, "load.txt").write_text("".join(f"{value}\n" for value in values))

        # inputs in force during the capture, which must not move after scan_en falls
        falls = [when for when, kind, index, value in expander.events
                 if kind == KIND_DRIVE and expander.inputs[index] == "scan_en" and value == 0 and start <= when < end]
        if not falls:
            raise StilError(f"capture_{domain}: scan_en never falls")
        clocks = set(stil.groups.get("functional_clocks", []))
        settled = expander.drive_at(falls[-1])
        moved = sorted({expander.inputs[index] for when, kind, index, value in expander.events
                        if kind == KIND_DRIVE and falls[-1] < when < end and expander.inputs[index] not in clocks})
        state = []
        for name in expander.inputs:
            value = 0 if name in clocks or name == "scan_clk" else settled.get(name, 3)
            state.append(value)
        Path(out, domain, "capture.txt").write_text("".join(f"{value:x}\n" for value in state))
        if domain == "dsp" and arguments.dsp_period is not None:
            period = round(arguments.dsp_period * FS_PER_NS)
        else:
            period = domain_root_period(arguments.design, domain)
        info = {"domain": domain, "period_fs": period, "window": [start, end], "scan_en_falls": falls,
                "inputs_moving_after_fall": moved, "cells": len(values),
                "capture_inputs": {name: value for name, value in zip(expander.inputs, state)}}
        Path(out, domain, "capture.json").write_text(json.dumps(info, indent=1) + "\n")
        Path(out, domain, "predict.args").write_text(
            f"+predict={DOMAINS.index(domain)} +period={period / FS_PER_NS:.6f}\n")
        print(f"{domain}: load of {len(values)} cells, capture window {start / FS_PER_NS:.3f} to "
              f"{end / FS_PER_NS:.3f} ns, scan_en falls at "
              f"{', '.join(f'{when / FS_PER_NS:.3f}' for when in falls)} ns")
    return 0


def vectors(arguments):
    stil = Stil(Path(arguments.stil).read_text())
    out = Path(arguments.out)
    for domain in arguments.domains:
        predicted = read_bits(out / domain / "predicted.txt")
        names = [name for chain in stil.chains for name, _ in chain["cells"]]
        if len(predicted) != len(names):
            raise StilError(f"{len(predicted)} predicted states for {len(names)} cells")
        offsets = {}
        position = 0
        for chain in stil.chains:
            offsets[chain["name"]] = position
            position += len(chain["cells"])
        captured = {chain["name"] for chain in stil.chains if chain["domain"] == domain}

        def expected(chain, position, bits):
            name, parity = chain["cells"][position]
            if chain["name"] in captured:
                state = predicted[offsets[chain["name"]] + position]
                if state not in ("0", "1"):
                    return None
                state = int(state)
            else:
                state = bits[position] ^ parity
            return state ^ parity ^ chain["inversion"]

        expander, load, chains, window = build(stil, domain, arguments.seed, expected)
        count = write_events(expander, out / domain / "events.hex")
        with open(out / domain / "strobes.txt", "w") as file:
            for signal, event, tag in expander.strobes:
                chain, position = tag if tag else ("-", -1)
                file.write(f"{signal} {event} {chain} {position}\n")
        print(f"{domain}: {expander.vectors} vectors, {count} events, {len(expander.strobes)} strobes, "
              f"{expander.time / FS_PER_NS:.3f} ns")
    return 0


def main():
    parser = argparse.ArgumentParser(description="STIL procedures to timed events for the netlist testbench")
    parser.add_argument("step", choices=["prepare", "vectors"])
    parser.add_argument("--stil", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--design")
    parser.add_argument("--dsp-period", type=float, help="clk_dsp period in ns in place of the design file's")
    parser.add_argument("--domains", nargs="+", default=DOMAINS)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            return prepare(arguments)
        return vectors(arguments)
    except (StilError, ValueError, IndexError, KeyError) as error:
        print(f"STIL error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
