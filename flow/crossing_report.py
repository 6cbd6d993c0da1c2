#!/usr/bin/env python3
# Crossing delays in the routed design

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FIFO_MODULES = {"async_fifo", "async_block_fifo", "return_fifo"}
CAMERA_CLOCKS = {"cam0_pclk", "cam1_pclk"}
ASYNC = "<async>"


class ReportError(Exception):
    pass


def clock_name(net):
    # Strip the suffixes nextpnr adds to global and pad clock nets
    if net in ("", ASYNC, "$async$"):
        return ASYNC
    name = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return name.split(".")[-1]


def event_clock(event):
    return ASYNC if event == ASYNC else clock_name(event.split(" ", 1)[-1])


def load_json(path, what):
    print(f"crossings: reading {what} {path}", flush=True)
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: cannot be read: {error}")


def clock_periods(lpf_path):
    periods = {}
    with open(lpf_path) as handle:
        for line in handle:
            found = re.match(r'FREQUENCY (?:PORT|NET) "(\w+)" ([0-9.]+) MHz;', line.strip())
            if found:
                periods[found.group(1)] = 1000.0 / float(found.group(2))
    if not periods:
        raise ReportError(f"{lpf_path}: no FREQUENCY lines")
    return periods


def inventory(document_path):
    # Read the crossing table of the clock plan, one row per line between the rules
    with open(document_path) as handle:
        text = handle.read()
    section = text.split("Crossings\n---------", 1)
    if len(section) < 2:
        raise ReportError(f"{document_path}: no Crossings section")
    lines = section[1].split("\nResets\n", 1)[0].splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        raise ReportError(f"{document_path}: the crossing table is not found")
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        cells = [line[start:end if index + 1 < len(spans) else None].strip()
                 for index, (start, end) in enumerate(spans)]
        name, source, target, form, place = cells[:5]
        rows.append({
            "name": name,
            "from": source.strip("`"),
            "to": target.strip("`"),
            "form": form,
            "places": set(re.findall(r"``(\w+)``", place)),
        })
    if not rows:
        raise ReportError(f"{document_path}: the crossing table is empty")
    return rows


def row_kind(form):
    lowered = form.lower()
    if "fifo" in lowered:
        return "fifo"
    if "reset synchronizer" in lowered:
        return "reset"
    if "pulse" in lowered:
        return "pulse"
    if "block ram" in lowered:
        return "ram"
    return "sync"


def matches_clock(plan_name, clock):
    if plan_name == "camera":
        return clock in CAMERA_CLOCKS
    if plan_name == "pins":
        return clock == ASYNC
    if plan_name in ("every domain", "every"):
        return True
    return plan_name == clock


def rtl_hierarchy(folders):
    # Map (parent module, instance name) to the child module from the design files
    paths = []
    for top_folder in folders:
        for folder, _dirs, files in os.walk(top_folder):
            paths += [os.path.join(folder, name) for name in files if name.endswith(".sv")]
    texts = {}
    for path in sorted(paths):
        with open(path) as handle:
            texts[path] = re.sub(r"//[^\n]*", "", handle.read())
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    parameters = r"(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?"
    instance = re.compile(r"^\s*(\w+)\s*" + parameters + r"(\w+)\s*(?:\[[^\]]*\]\s*)?\(", re.MULTILINE)
    hierarchy = {}
    for text in texts.values():
        for body in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
            for found in instance.finditer(body.group(2)):
                if found.group(1) in modules:
                    hierarchy[(body.group(1), found.group(2))] = found.group(1)
    return hierarchy


class Netlist:
    def __init__(self, routed, top_module, folders):
        modules = routed.get("modules", {})
        if len(modules) != 1:
            raise ReportError("the routed netlist must hold exactly one module")
        top = next(iter(modules.values()))
        self.cells = top["cells"]
        self.netnames = top["netnames"]
        self.bit_name = {}
        self.driver = {}
        for name, net in self.netnames.items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.bit_name or net.get("hide_name", 0) == 0):
                    self.bit_name.setdefault(bit, name)
        for cell_name, cell in self.cells.items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"].get(port, []):
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port)
        self.top_module = top_module
        self.hierarchy = rtl_hierarchy(folders)

    def ancestors(self, instance):
        # Walk the instance path down from the top module through the RTL's own instantiations;
        # a path element that names no instance is a generate scope of the current module
        module = self.top_module
        chain = [module]
        for part in instance.split("."):
            child = self.hierarchy.get((module, part)) or self.hierarchy.get((module, re.sub(r"\[\d+\]$", "", part)))
            if child:
                module = child
                chain.append(module)
        return chain

    def clock_of(self, cell_name, port="CLK"):
        bits = self.cells[cell_name]["connections"].get(port, [])
        if not bits or not isinstance(bits[0], int):
            return None
        return clock_name(self.bit_name.get(bits[0], ""))

    def first_flops(self, register):
        # Group by instance the flip-flops that drive a register of the given name, found by the
        # net's own name or by the cell, which takes the name of the net it drives
        groups = {}
        net_pattern = re.compile(rf"(.+)\.{register}(?:\[\d+\])?")
        cell_pattern = re.compile(rf"(.+)\.{register}_TRELLIS_FF_Q(?:_\d+)?")
        for name, net in self.netnames.items():
            found = net_pattern.fullmatch(name)
            if not found:
                continue
            for bit in net["bits"]:
                cell = self.driver.get(bit)
                if cell and self.cells[cell[0]]["type"] == "TRELLIS_FF" and cell[1] == "Q":
                    groups.setdefault(found.group(1), set()).add(cell[0])
        for name, cell in self.cells.items():
            found = cell_pattern.fullmatch(name)
            if found and cell["type"] == "TRELLIS_FF":
                groups.setdefault(found.group(1), set()).add(name)
        return groups


def arrivals(report):
    if "detailed_net_timings" not in report:
        raise ReportError("the report has no detailed_net_timings; route with --detailed-timing-report")
    index = {}
    for net in report["detailed_net_timings"]:
        launch = event_clock(net.get("event", ASYNC))
        for endpoint in net["endpoints"]:
            capture = event_clock(endpoint["event"])
            low, high = endpoint["delay"]
            index.setdefault(endpoint["cell"], []).append((endpoint["port"], launch, capture, low, high))
    return index


def synchronizers(netlist, timing):
    found = []
    kinds = [("sync", "meta", None), ("reset", "(?:chain|rst_out)", "reset_sync")]
    for kind, register, owner in kinds:
        for instance, flops in sorted(netlist.first_flops(register).items()):
            modules = netlist.ancestors(instance)
            if owner and (not modules or modules[-1] != owner):
                continue
            if kind == "sync" and (not modules or modules[-1] != "cdc_sync"):
                continue
            if kind == "sync" and any(m in FIFO_MODULES for m in modules[:-1]):
                kind_here = "fifo"
            elif kind == "sync" and "cdc_pulse" in modules[:-1]:
                kind_here = "pulse"
            else:
                kind_here = kind
            ports = ("LSR",) if kind == "reset" else None
            bits = []
            for flop in sorted(flops):
                capture = netlist.clock_of(flop)
                entries = [e for e in timing.get(flop, [])
                           if (e[0] in ports if ports else e[0] not in ("CLK", "LSR", "CE"))
                           and e[2] == capture]
                bits.append({"flop": flop, "capture": capture, "entries": entries})
            found.append({"instance": instance, "kind": kind_here, "modules": modules, "bits": bits})
    return found


def block_rams(netlist):
    found = []
    for name, cell in netlist.cells.items():
        if cell["type"] != "DP16KD":
            continue
        clocks = {netlist.clock_of(name, "CLKA"), netlist.clock_of(name, "CLKB")} - {None}
        if len(clocks) == 2:
            instance = name.rsplit(".", 1)[0] if "." in name else ""
            found.append({"cell": name, "clocks": clocks, "modules": netlist.ancestors(instance)})
    return found


def owner(modules, listed):
    # Take the innermost module that the crossing table names, so a unit's own crossings are not
    # claimed by a row of the unit that contains it
    for module in reversed(modules):
        if module in listed:
            return module
    return None


def judge(rows, syncs, rams, periods):
    problems = []
    lines = []
    claimed = set()
    listed = set().union(*(row["places"] for row in rows))

    def bound_of(launch, capture):
        known = [periods[c] for c in (launch, capture) if c in periods]
        return min(known) if known else None

    for row in rows:
        kind = row_kind(row["form"])
        members = []
        for sync in syncs:
            if owner(sync["modules"][:-1], listed) not in row["places"]:
                continue
            if sync["kind"] != kind and not (kind == "ram" and sync["kind"] == "sync"):
                continue
            captures = {bit["capture"] for bit in sync["bits"]}
            launches = {e[1] for bit in sync["bits"] for e in bit["entries"]}
            reverse = kind == "fifo" and sync["instance"].endswith("read_to_write")
            both = any(word in row["form"].lower() for word in ("handshake", "acknowledge"))
            source, target = (row["to"], row["from"]) if reverse else (row["from"], row["to"])
            forward = (any(matches_clock(target, c) for c in captures)
                       and any(matches_clock(source, c) for c in launches))
            backward = both and (any(matches_clock(source, c) for c in captures)
                                 and any(matches_clock(target, c) for c in launches))
            if forward or backward:
                members.append(sync)
        if kind == "fifo":
            # Keep the reverse pointer only of a FIFO whose write pointer matched
            fifos = {s["instance"].rsplit(".", 1)[0] for s in members if s["instance"].endswith("write_to_read")}
            members = [s for s in members if s["instance"].rsplit(".", 1)[0] in fifos]
        row_clocks = [row["from"], row["to"]]
        holds_memory = kind in ("fifo", "ram") or "block ram" in row["form"].lower()
        memories = [ram for ram in rams if holds_memory and owner(ram["modules"], listed) in row["places"]
                    and all(any(matches_clock(plan, clock) for plan in row_clocks) for clock in ram["clocks"])]

        if not members and not memories:
            problems.append(f"'{row['name']}' ({row['from']} to {row['to']}, {', '.join(sorted(row['places']))}) "
                            "is not found in the routed netlist")
            lines.append((row["name"], "-", "-", "-", "-", "MISSING"))
            continue
        for ram in memories:
            claimed.add(ram["cell"])
        if memories:
            clocks = " and ".join(sorted(set().union(*(ram["clocks"] for ram in memories))))
            lines.append((row["name"], f"{len(memories)} DP16KD, {clocks}", "inside block RAM", "-", "-",
                          "no fabric path"))
        for sync in members:
            claimed.add(sync["instance"])
            launch_clocks = sorted({e[1] for bit in sync["bits"] for e in bit["entries"] if e[1] != e[2]})
            capture = sync["bits"][0]["capture"]
            cross = [e for bit in sync["bits"] for e in bit["entries"] if e[1] != e[2]]
            same = [e for bit in sync["bits"] for e in bit["entries"] if e[1] == e[2]]
            entries = cross or same
            if not entries:
                problems.append(f"'{row['name']}': {sync['instance']} has no timed path into its first flop")
                lines.append((row["name"], sync["instance"], "-", "-", "-", "NO PATH"))
                continue

            # Fail a bit without a timed path, because its delay would otherwise go unjudged
            untimed = [bit["flop"] for bit in sync["bits"] if not bit["entries"]]
            if untimed and sync["kind"] != "fifo":
                problems.append(f"'{row['name']}': {len(untimed)} of {len(sync['bits'])} bits of {sync['instance']} "
                                f"have no timed path, {untimed[0]} first")
                lines.append((row["name"], f"{sync['instance']}, {len(untimed)} bits", "-", "-", "-", "NO PATH"))
            launch = entries[0][1]
            worst = max(e[4] for e in entries)
            bound = bound_of(launch, capture) if launch != ASYNC else periods.get(capture)
            verdict = "met"
            if bound is None:
                problems.append(f"'{row['name']}': no period known for {launch} or {capture}")
                verdict = "NO BOUND"
            elif worst > bound:
                problems.append(f"'{row['name']}': {sync['instance']} takes {worst:.2f} ns against {bound:.2f} ns")
                verdict = "EXCEEDED"
            if len(launch_clocks) > 1:
                launch = "+".join(launch_clocks)
            lines.append((row["name"], sync["instance"], f"{launch} -> {capture}", f"{worst:.2f}",
                          f"{bound:.2f}" if bound else "-", verdict))
            if sync["kind"] == "fifo" and len(sync["bits"]) > 1:
                highs = [max(e[4] for e in bit["entries"]) for bit in sync["bits"] if bit["entries"]]
                lows = [min(e[3] for e in bit["entries"]) for bit in sync["bits"] if bit["entries"]]
                if len(highs) != len(sync["bits"]):
                    problems.append(f"'{row['name']}': a Gray bit of {sync['instance']} has no timed path")
                    continue
                skew = max(highs) - min(lows)
                verdict = "met"
                if bound is not None and skew > bound:
                    problems.append(f"'{row['name']}': Gray skew of {sync['instance']} is {skew:.2f} ns "
                                    f"against {bound:.2f} ns")
                    verdict = "EXCEEDED"
                lines.append((row["name"], f"{sync['instance']} skew, {len(sync['bits'])} bits",
                              f"{launch} -> {capture}", f"{skew:.2f}", f"{bound:.2f}" if bound else "-", verdict))

    for sync in syncs:
        if sync["instance"] not in claimed:
            problems.append(f"{sync['instance']} ({' / '.join(sync['modules'])}) is a synchronizer that no row "
                            "of the crossing table covers")
            lines.append(("(not listed)", sync["instance"], "-", "-", "-", "UNLISTED"))
    for ram in rams:
        if ram["cell"] not in claimed:
            problems.append(f"{ram['cell']} is a block RAM on {' and '.join(sorted(ram['clocks']))} "
                            "that no row of the crossing table covers")
            lines.append(("(not listed)", ram["cell"], "-", "-", "-", "UNLISTED"))
    return lines, problems


def other_paths(timing, syncs):
    # Summarize the remaining cross-clock endpoints, such as FIFO storage, held data and resets
    first = {bit["flop"] for sync in syncs for bit in sync["bits"]}
    groups = {}
    for cell, entries in timing.items():
        if cell in first:
            continue
        for port, launch, capture, _low, high in entries:
            if launch == capture or launch == ASYNC or capture == ASYNC:
                continue
            top = cell.split(".")[0]
            key = (launch, capture, top)
            count, worst, where = groups.get(key, (0, 0.0, ""))
            if high > worst:
                where = f"{cell}.{port}"
            groups[key] = (count + 1, max(worst, high), where)
    return groups


def main():
    parser = argparse.ArgumentParser(description="Check the routed delay of every listed clock crossing")
    parser.add_argument("routed", help="routed netlist written by nextpnr (--write)")
    parser.add_argument("report", help="nextpnr report written with --detailed-timing-report")
    parser.add_argument("--inventory", default=os.path.join(ROOT, "doc", "clocks.rst"))
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "detector.lpf"))
    parser.add_argument("--top", default="detector_top")
    parser.add_argument("--sources", action="append", help="folder of design files (default rtl/)")
    args = parser.parse_args()

    try:
        rows = inventory(args.inventory)
        periods = clock_periods(args.lpf)
        report = load_json(args.report, "report")
        timing = arrivals(report)
        del report
        netlist = Netlist(load_json(args.routed, "routed netlist"), args.top,
                          args.sources or [os.path.join(ROOT, "rtl")])
    except (ReportError, OSError) as error:
        print(f"crossings: FAIL {error}")
        sys.exit(1)

    # Find the synchronizers and dual-clock memories, then judge them row by row
    syncs = synchronizers(netlist, timing)
    rams = block_rams(netlist)
    print(f"crossings: {len(rows)} rows in the table, {len(syncs)} synchronizers and "
          f"{len(rams)} dual-clock block RAMs in the netlist", flush=True)
    lines, problems = judge(rows, syncs, rams, periods)

    widths = [max(len(str(line[i])) for line in lines + [("crossing", "netlist", "clocks", "ns", "bound", "result")])
              for i in range(6)]
    header = ("crossing", "netlist", "clocks", "ns", "bound", "result")
    for line in [header] + lines:
        print("  " + "  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip())

    # Hold every other cross-clock endpoint to the same bound
    print("crossings: other cross-clock endpoints (FIFO storage, held data, resets), worst per unit")
    for (launch, capture, top), (count, worst, where) in sorted(other_paths(timing, syncs).items()):
        bound = min(periods.get(launch, float("inf")), periods.get(capture, float("inf")))
        verdict = "met" if worst <= bound else "EXCEEDED"
        if bound == float("inf"):
            verdict = "NO BOUND"
            problems.append(f"no period known for {launch} or {capture}")
        elif worst > bound:
            problems.append(f"{where} ({launch} to {capture}) takes {worst:.2f} ns against {bound:.2f} ns")
        print(f"  {launch:>10} -> {capture:<10} {top:<16} {count:>5} endpoints, worst {worst:5.2f} ns "
              f"against {bound:5.2f}  {verdict}  ({where})")

    for problem in problems:
        print(f"crossings: FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"crossings: every one of {len(rows)} listed crossings found and within its bound")


if __name__ == "__main__":
    main()
