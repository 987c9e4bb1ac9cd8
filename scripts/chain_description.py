#!/usr/bin/env python3
# ==============================================================
# chain_description.py
# Scan chain and TAP description for the test program
# ==============================================================

"""Writes the scan chain and TAP description of one level.

    chain_description.py --design design.json --out DIR TOP.v [BLOCK.v ...]

The chains are traced in the netlist (scan_trace.py). The TAP
instructions and the MBIST record order are read from the interface
datasheet, so that they are stated in one place. DIR receives
TOP_chains.json (every cell of every chain, and at the top the TAP's
instructions and the bit fields of their data registers) and
TOP_chains.txt (the same as a listing). --rst prints the summary table
of the test program datasheet.
"""

import argparse
import json
import os
import re
import sys
from datetime import datetime, timezone

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_trace  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SHOWN = 3


# --------------------------------------------------------------
# Interface datasheet
# --------------------------------------------------------------
def simple_table(text, title):
    """Rows of the reStructuredText simple table that follows a title."""
    start = text.find(f".. table:: {title}")
    if start < 0:
        raise SystemExit(f"chain_description: no table '{title}' in the interface datasheet")
    lines = text[start:].splitlines()[1:]
    rules = [index for index, line in enumerate(lines) if re.match(r"^\s+=+(\s+=+)+\s*$", line)]
    if len(rules) < 3:
        raise SystemExit(f"chain_description: table '{title}' is not a simple table")
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        cells = []
        for index, (begin, _) in enumerate(columns):
            end = columns[index + 1][0] if index + 1 < len(columns) else len(line)
            cells.append(line[begin:end].strip())
        rows.append(cells)
    return rows


def sentence(pattern, text, what):
    """The groups of a sentence of the interface datasheet, or a stop."""
    match = re.search(pattern, re.sub(r"\s+", " ", text))
    if not match:
        raise SystemExit(f"chain_description: {what} not found in the interface datasheet")
    return match.groups()


def record_ranges(rows):
    """Record numbers of each row of the record order table."""
    ranges = []
    for records, macros in rows:
        match = re.fullmatch(r"(\d+)(?: to (\d+))?", records)
        if not match:
            raise SystemExit(f"chain_description: record range '{records}' is not 'N' or 'N to M'")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        ranges.append((first, last, macros))
    return ranges


def idcode_fields(value):
    """The IEEE 1149.1 fields of an IDCODE value."""
    return [{"bits": [31, 28], "field": "version", "value": f"0x{value >> 28:X}"},
            {"bits": [27, 12], "field": "part", "value": f"0x{(value >> 12) & 0xFFFF:04X}"},
            {"bits": [11, 1], "field": "manufacturer", "value": f"0x{(value >> 1) & 0x7FF:03X}"},
            {"bits": [0, 0], "field": "marker", "value": "1"}]


def mbist_fields(text, length, order_rows):
    """Bit fields of MBIST_RESULT: DONE, RUNNING and one record a macro."""
    total, = sentence(r"MBIST_RESULT captures (\d+) bits", text, "MBIST_RESULT length")
    done, running = sentence(r"Bit (\d+) is DONE and bit (\d+) is RUNNING", text, "DONE and RUNNING bits")
    count, width, base, step = sentence(r"(\d+) macro records of (\d+) bits each, record ``m`` at bits "
                                        r"``(\d+) \+ (\d+)m``", text, "record layout")
    fail, address_high, address_low = sentence(r"bit (\d+) of the record is FAIL, and bits (\d+) to (\d+) are "
                                               r"the first failing word address", text, "record fields")
    count, width, base, step = int(count), int(width), int(base), int(step)
    if int(total) != length or base + count * width != length or step != width:
        raise SystemExit(f"chain_description: MBIST_RESULT of {length} bits does not hold {count} records "
                         f"of {width} bits from bit {base}")

    fields = [{"bits": [int(done), int(done)], "field": "DONE"},
              {"bits": [int(running), int(running)], "field": "RUNNING"}]
    covered = set()
    for first, last, macros in record_ranges(order_rows):
        for record in range(first, last + 1):
            low = base + step * record
            covered.add(record)
            fields.append({"bits": [low + int(fail), low + int(fail)], "field": f"FAIL{record}",
                           "record": record, "macros": macros, "position_in_row": record - first})
            fields.append({"bits": [low + int(address_high), low + int(address_low)],
                           "field": f"ADDRESS{record}", "record": record, "macros": macros,
                           "position_in_row": record - first})
    if covered != set(range(count)):
        raise SystemExit(f"chain_description: the record order covers {len(covered)} of {count} records")
    return fields


def tap_description(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"instruction register has (\d+) bits and\s+captures 0b([01]+)", text)
    if not match:
        raise SystemExit("chain_description: instruction register length not found in the interface datasheet")
    order_rows = simple_table(text, "MBIST record order")
    instructions = []
    for code, name, length, register in simple_table(text, "TAP instructions"):
        entry = {"code": code, "instruction": name, "dr_bits": int(length), "data_register": register,
                 "shift_order": "least significant bit first"}
        if name == "IDCODE":
            value = re.search(r"0x([0-9A-Fa-f_]+)", register)
            if not value:
                raise SystemExit("chain_description: IDCODE value not found in the interface datasheet")
            entry["fields"] = idcode_fields(int(value.group(1).replace("_", ""), 16))
        elif name == "MBIST_RESULT":
            entry["fields"] = mbist_fields(text, int(length), order_rows)
        elif int(length) == 1:
            entry["fields"] = [{"bits": [0, 0], "field": {"TEST_MODE": "test_mode",
                                                          "MBIST_CONTROL": "MBIST enable"}.get(name, "bypass")}]
        instructions.append(entry)
    records = [{"records": records, "macros": macros} for records, macros in order_rows]
    return {"ir_bits": int(match.group(1)), "ir_capture": "0b" + match.group(2),
            "instructions": instructions, "mbist_records": records}


# --------------------------------------------------------------
# Chains
# --------------------------------------------------------------
def describe_chain(chain):
    """A chain as segments: runs of own flops, lockups and block chains."""
    segments = []
    order = []
    position = 0
    for element in chain["elements"]:
        if element["kind"] == "flop":
            if not segments or segments[-1]["kind"] != "flops" or segments[-1]["clock"] != element["clock"]:
                segments.append({"kind": "flops", "clock": element["clock"], "first_position": position,
                                 "count": 0})
            segments[-1]["count"] += 1
            order.append([position, element["name"], element["master"], element["clock"]])
            position += 1
        elif element["kind"] == "lockup":
            segments.append({"kind": "lockup", "instance": element["name"], "cell": element["master"],
                             "clock": element["clock"], "before_position": position})
        else:
            segments.append({"kind": "block", "instance": element["name"], "module": element["master"],
                             "chain": element["chain"], "first_position": position,
                             "count": element["length"]})
            position += element["length"]
    return {"index": chain["index"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
            "length": chain["length"], "inverts": bool(chain["inversions"]),
            "lockup_latches": chain["lockups"], "segments": segments,
            "order_fields": ["position", "instance", "cell", "clock"], "order": order}


def listing(description):
    lines = [f"# {description['design']} scan chains, written by scripts/chain_description.py",
             f"# netlist: {', '.join(description['netlists'])}",
             "# chain position instance cell clock"]
    for chain in description["chains"]:
        lines.append(f"# chain {chain['index']}: {chain['scan_in']} -> {chain['scan_out']}, "
                     f"{chain['length']} flops, inverts {int(chain['inverts'])}, "
                     f"{chain['lockup_latches']} lockup latches")
        by_position = {entry[0]: entry for entry in chain["order"]}
        for segment in chain["segments"]:
            if segment["kind"] == "lockup":
                lines.append(f"{chain['index']} - {segment['instance']} {segment['cell']} {segment['clock']}")
            elif segment["kind"] == "block":
                lines.append(f"{chain['index']} {segment['first_position']} {segment['instance']}"
                             f"/chain{segment['chain']} {segment['module']} {segment['count']} flops")
            else:
                start = segment["first_position"]
                for position in range(start, start + segment["count"]):
                    _, instance, cell, clock = by_position[position]
                    lines.append(f"{chain['index']} {position} {instance} {cell} {clock}")
    if "tap" in description:
        tap = description["tap"]
        lines.append(f"# TAP: instruction register {tap['ir_bits']} bits, captures {tap['ir_capture']}")
        for instruction in tap["instructions"]:
            unit = "bit" if instruction["dr_bits"] == 1 else "bits"
            lines.append(f"# instruction {instruction['code']} {instruction['instruction']}: "
                         f"{instruction['dr_bits']} {unit}, {instruction['data_register']}")
            for field in instruction.get("fields", []):
                high, low = field["bits"]
                bits = f"[{high}]" if high == low else f"[{high}:{low}]"
                detail = field.get("value") or field.get("macros", "")
                if "position_in_row" in field:
                    detail += f", macro {field['position_in_row']} of the row"
                lines.append(f"#   {bits} {field['field']} {detail}".rstrip())
    return "\n".join(lines) + "\n"


def rst_table(description):
    rows = []
    for chain in description["chains"]:
        own = [entry[1] for entry in chain["order"]]
        blocks = [f"{segment['instance']} chain {segment['chain']}"
                  for segment in chain["segments"] if segment["kind"] == "block"]
        rows.append((f"{chain['scan_in']}", str(chain["length"]), "yes" if chain["inverts"] else "no",
                     str(chain["lockup_latches"]), own[0] if own else "--",
                     (own[-1] if own else "--") + (" then " + ", ".join(blocks) if blocks else "")))
    headers = ("Chain", "Flops", "Inverts", "Lockups", "First cell", "Last own cell")
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [rule, "   " + "  ".join(header.ljust(width) for header, width in zip(headers, widths)), rule]
    for row in rows:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True)
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst", action="store_true")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    top = design["top"]
    try:
        chains, census = scan_trace.trace_design(arguments.netlists, top)
    except scan_trace.TraceError as error:
        raise SystemExit(f"chain_description: {error}")

    description = {
        "design": top,
        "written_by": "scripts/chain_description.py",
        "written_at": datetime.now(timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "netlists": [os.path.basename(path) for path in arguments.netlists],
        "shift": {"scan_enable": "scan_enable high",
                  "clocks": [clock["port"] for clock in design["clocks"] if clock["port"] != "tck"],
                  "period_ns": 10.0,
                  "flop_stage": "SDFH scan flop, output QN: each stage inverts the shifted bit"},
        "chains": [describe_chain(chain) for chain in chains[top]],
        "blocks": {name: [{"index": chain["index"], "length": chain["length"],
                           "inverts": bool(chain["inversions"])} for chain in block_chains]
                   for name, block_chains in chains.items() if name != top},
        "flops_off_chains": census[top]["plain_flops"],
    }
    if "tck" in {clock["port"] for clock in design["clocks"]}:
        description["shift"]["test_mode"] = "TAP instruction TEST_MODE, shift 1, Update-DR"
        description["tap"] = tap_description(arguments.interface)
    else:
        description["shift"]["test_mode"] = "port test_mode high"

    os.makedirs(arguments.out, exist_ok=True)
    json_path = os.path.join(arguments.out, f"{top}_chains.json")
    with open(json_path, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    with open(os.path.join(arguments.out, f"{top}_chains.txt"), "w") as handle:
        handle.write(listing(description))

    for chain in description["chains"]:
        print(f"chain_description: {top} chain {chain['index']}: {chain['length']} flops, "
              f"inverts {int(chain['inverts'])}, {chain['lockup_latches']} lockup latches")
    print(f"chain_description: wrote {json_path}")
    if arguments.rst:
        print(rst_table(description))
    return 0


if __name__ == "__main__":
    sys.exit(main())
