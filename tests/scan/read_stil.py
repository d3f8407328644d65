#!/usr/bin/env python3

import re
import sys

DOMAINS = {"dsp": 0, "fec": 1, "ring": 2}
TOKEN = re.compile(r'"[^"]*"|\{|\}|;|!|[^\s{};"!]+')


def tokens(text):
    text = re.sub(r"Ann\s*\{\*(.*?)\*\}", lambda match: ' Ann "' + match.group(1).replace('"', "'") + '" ', text,
                  flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return TOKEN.findall(text)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def block_end(words, start):
    depth = 0
    for index in range(start, len(words)):
        if words[index] == "{":
            depth += 1
        elif words[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise SystemExit("unbalanced braces in the STIL file")


def read_chains(words):
    chains = []
    for start, word in enumerate(words):
        if word != "ScanStructures":
            continue
        first = words.index("{", start)
        position = first + 1
        end = block_end(words, first)
        while position < end:
            if words[position] != "ScanChain":
                position += 1
                continue
            name = unquote(words[position + 1])
            body = position + 2
            close = block_end(words, body)
            chain = {"name": name, "length": -1, "in": "", "out": "", "inversion": 0, "domain": "", "cells": []}
            index = body + 1
            while index < close:
                keyword = words[index]
                if keyword == "Ann":
                    found = re.search(r"\bdomain (\w+)", unquote(words[index + 1]))
                    if found:
                        chain["domain"] = found.group(1)
                    index += 2
                    continue
                stop = words.index(";", index)
                arguments = words[index + 1:stop]
                if keyword == "ScanLength":
                    chain["length"] = int(arguments[0])
                elif keyword == "ScanIn":
                    chain["in"] = unquote(arguments[0])
                elif keyword == "ScanOut":
                    chain["out"] = unquote(arguments[0])
                elif keyword == "ScanInversion":
                    chain["inversion"] = int(arguments[0])
                elif keyword == "ScanCells":
                    parity = 0
                    for argument in arguments:
                        if argument == "!":
                            parity ^= 1
                        else:
                            chain["cells"].append((unquote(argument), parity))
                index = stop + 1
            chains.append(chain)
            position = close + 1
    return chains


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: read_stil.py STIL NETLIST OUT_DIR")
    stil, netlist, out = sys.argv[1:]
    with open(stil) as file:
        text = file.read()
    chains = read_chains(tokens(text))
    if not chains:
        raise SystemExit(f"no ScanChain in {stil}")

    with open(netlist) as file:
        flops = set(re.findall(r"^\s*owncheck_sdf\w+\s+\\?(\S+)\s", file.read(), flags=re.M))

    problems = 0
    offset = 0
    rows = []
    cells = []
    for chain in chains:
        ports = re.fullmatch(r"scan_in\[(\d+)\]", chain["in"])
        number = int(ports.group(1)) if ports else -1
        ports_agree = int(ports is not None and chain["out"] == f"scan_out[{number}]")
        domain = DOMAINS.get(chain["domain"], -1)
        rows.append(f"{number} {ports_agree} {chain['length']} {len(chain['cells'])} {chain['inversion']} "
                    f"{domain} {offset}")
        for name, parity in chain["cells"]:
            if name not in flops:
                problems += 1
                if problems <= 5:
                    print(f"{chain['name']}: {name} is no scan flop of the netlist")
            cells.append((name, parity))
        offset += len(chain["cells"])
    if problems:
        print(f"{problems} cells of {stil} are not scan flops of {netlist}")
        return 1

    with open(f"{out}/stil_chains.txt", "w") as file:
        file.write("\n".join(rows) + "\n")
    with open(f"{out}/stil_cells.svh", "w") as file:
        file.write(f"localparam int STIL_CELLS = {max(len(cells), 1)};\n")
        file.write("logic [STIL_CELLS-1:0] stil_q;\n")
        file.write("bit   [STIL_CELLS-1:0] stil_parity;\n")
        file.write("string stil_name [STIL_CELLS];\n")
        for index, (name, parity) in enumerate(cells):
            file.write(f"assign stil_q[{index}] = dut.\\{name} .Q;\n")
        file.write("initial begin\n")
        for index, (name, parity) in enumerate(cells):
            file.write(f"  stil_parity[{index}] = {parity}; stil_name[{index}] = \"{name}\";\n")
        file.write("end\n")
    print(f"{len(chains)} chains and {len(cells)} cells read from {stil}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
