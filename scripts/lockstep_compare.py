#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

# COMPARISON RULES
# A job window opens at the first cycle where either run has a job (from its arm until the
# re-encoder is idle) and closes at the first cycle where neither has one and both buses are quiet
# (fetcher idle, no burst open). The grade may issue the re-encoder's reads and write-backs later,
# which also moves the fetch requests that share the read channel, so inside a window the AXI ports
# are not compared by cycle. Their transfers are compared over the whole run from the AXI log, in
# order and content for each channel and ID. The register bits that follow the job's pace and irq
# are compared inside a window as the order of their values up to the closing cycle. Every other
# column is compared at every cycle, and data only where its valid is high.

FLAGS = ["cycle", "running", "quiet"]

# compared at every cycle, also inside job windows
STEADY = ["drv_valid", "drv_sof", "drv_sol", "sns_ready", "scan_out", "apb_pready",
          "ctrl", "irq_en", "job", "map_base0", "map_base1", "map_base2", "map_base3",
          "map_base4", "map_base5"]

# inputs, which must match or the stimulus itself has diverged
STIMULUS = ["apb_paddr", "apb_pwrite"]

# compared only where their valid is high, also inside job windows
STEADY_DATA = {"drv_data": "drv_valid", "apb_prdata": "apb_pready", "apb_pslverr": "apb_pready"}

# compared at every cycle outside job windows only
BUS = ["axi_arvalid", "axi_rready", "axi_awvalid", "axi_wvalid", "axi_bready"]
BUS_DATA = {
    "axi_arid": "axi_arvalid", "axi_araddr": "axi_arvalid", "axi_arlen": "axi_arvalid",
    "axi_arsize": "axi_arvalid", "axi_arburst": "axi_arvalid",
    "axi_awid": "axi_awvalid", "axi_awaddr": "axi_awvalid", "axi_awlen": "axi_awvalid",
    "axi_awsize": "axi_awvalid", "axi_awburst": "axi_awvalid",
    "axi_wdata": "axi_wvalid", "axi_wstrb": "axi_wvalid", "axi_wlast": "axi_wvalid",
}

# Register bits that follow the re-encoder's pace: (column, mask, name).
PACED = [
    ("status", 0x02, "STATUS.RENC_IDLE"),
    ("status", 0x08, "STATUS.SENSE_BUSY"),
    ("status", 0x10, "STATUS.JOB_BUSY"),
    ("events", 0x20, "EVENTS.RENC_RD_ERR"),
    ("events", 0x40, "EVENTS.RENC_WR_ERR"),
    ("events", 0x80, "EVENTS.JOB_DONE"),
    ("progress", 0xFF, "PROGRESS.BLOCKS"),
    ("irq", 0x1, "irq"),
]
PACED_MASK = {"status": 0x1A, "events": 0xE0, "progress": 0xFF}

# An APB read of these registers inside a window returns the paced bits, which are masked there.
READ_MASK = {0x004: PACED_MASK["status"], 0x008: PACED_MASK["events"], 0x018: PACED_MASK["progress"]}

FRAME_START = 0x100
JOB_DONE = 0x80


class LogError(Exception):
    pass


def read_header(handle, path, kind):
    first = handle.readline()
    if not first.startswith(f"# lockstep {kind} defines"):
        raise LogError(f"{path}: no lockstep {kind} header")
    return first.split()[4:]


def number(text, path, cycle, column):
    try:
        return int(text, 16)
    except ValueError:
        raise LogError(f"{path}: cycle {cycle}: {column} is not a known hex value: {text}")


class Window:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.values = ({name: [] for _, _, name in PACED}, {name: [] for _, _, name in PACED})

    def record(self, side, name, value):
        sequence = self.values[side][name]
        if not sequence or sequence[-1] != value:
            sequence.append(value)


class Comparison:
    def __init__(self, limit):
        self.limit = limit
        self.mismatches = 0

    def report(self, message, always=False):
        self.mismatches += 1
        if always or self.mismatches <= self.limit:
            print(f"MISMATCH {message}")
        elif self.mismatches == self.limit + 1:
            print("MISMATCH further cycle mismatches not printed")


def compare_cycles(path_a, path_b, args, comparison):
    windows = []
    summary = {"cycles": 0, "frame_starts": 0, "jobs_done": 0, "trailers": []}
    with open(path_a) as file_a, open(path_b) as file_b:
        defines_a = read_header(file_a, path_a, "cycles")
        defines_b = read_header(file_b, path_b, "cycles")
        for path, found, wanted in ((path_a, defines_a, args.defines_a), (path_b, defines_b, args.defines_b)):
            if wanted is not None and sorted(found) != sorted(wanted.split()):
                raise LogError(f"{path}: built with defines {' '.join(found) or '(none)'}, not {wanted}")
        columns_a = file_a.readline().split()
        columns_b = file_b.readline().split()
        if columns_a[:2] != ["#", "columns"] or columns_a != columns_b:
            raise LogError("the column lists are missing or differ")
        columns = columns_a[2:]
        index = {name: position for position, name in enumerate(columns)}
        needed = FLAGS + STEADY + STIMULUS + list(STEADY_DATA) + BUS + list(BUS_DATA) + list(PACED_MASK) + ["irq"]
        missing = [name for name in needed if name not in index]
        if missing:
            raise LogError(f"columns missing from the logs: {' '.join(missing)}")
        if len(set(columns)) != len(columns):
            raise LogError("a column name appears twice")
        width = len(columns)

        window = None
        previous_events = None
        expected_cycle = None
        for line_a, line_b in zip(file_a, file_b):
            if line_a.startswith("#") or line_b.startswith("#"):
                if line_a.startswith("# end") and line_b.startswith("# end"):
                    summary["trailers"] = [line_a.strip(), line_b.strip()]
                    check_end(line_a, path_a, expected_cycle)
                    check_end(line_b, path_b, expected_cycle)
                    break
                raise LogError(f"the logs end apart or hold a stray comment after cycle {expected_cycle}")
            fields_a = line_a.split()
            fields_b = line_b.split()
            if len(fields_a) != width or len(fields_b) != width:
                raise LogError(f"a line with {len(fields_a)} and {len(fields_b)} fields, not {width}: {line_a.strip()[:80]}")
            cycle = fields_a[0]
            if not cycle.isdigit() or fields_b[0] != cycle:
                raise LogError(f"cycle numbers {fields_a[0]} and {fields_b[0]} do not match")
            cycle = int(cycle)
            if expected_cycle is not None and cycle != expected_cycle:
                raise LogError(f"cycle {cycle} follows cycle {expected_cycle - 1}")
            expected_cycle = cycle + 1
            summary["cycles"] += 1

            flags = []
            for fields, path in ((fields_a, path_a), (fields_b, path_b)):
                running = fields[index["running"]]
                quiet = fields[index["quiet"]]
                if running not in ("0", "1") or quiet not in ("0", "1"):
                    raise LogError(f"{path}: cycle {cycle}: running or quiet flag unknown")
                flags.append((running == "1", quiet == "1"))

            running = flags[0][0] or flags[1][0]
            if running and window is None:
                window = Window(cycle)
                windows.append(window)
            elif window is not None and not running and flags[0][1] and flags[1][1]:
                # The closing cycle ends both sequences, since the later run settles there.
                record_paced(window, fields_a, fields_b, index, path_a, path_b, cycle)
                close_window(window, cycle, comparison)
                window = None
            inside = window is not None

            events = number(fields_a[index["events"]], path_a, cycle, "events")
            if previous_events is not None:
                if events & FRAME_START and not previous_events & FRAME_START:
                    summary["frame_starts"] += 1
                if events & JOB_DONE and not previous_events & JOB_DONE:
                    summary["jobs_done"] += 1
            previous_events = events

            if line_a == line_b and not inside:
                continue

            for name in STIMULUS:
                if fields_a[index[name]] != fields_b[index[name]]:
                    raise LogError(f"cycle {cycle}: the stimulus differs in {name}")
            for name in STEADY:
                position = index[name]
                if fields_a[position] != fields_b[position]:
                    comparison.report(f"cycle {cycle} {name}: {fields_a[position]} | {fields_b[position]}"
                                      f"{' (job window)' if inside else ''}")
            for name, valid in STEADY_DATA.items():
                compare_qualified(comparison, cycle, name, valid, fields_a, fields_b, index, inside, path_a)
            for column, mask in PACED_MASK.items():
                value_a = number(fields_a[index[column]], path_a, cycle, column)
                value_b = number(fields_b[index[column]], path_b, cycle, column)
                keep = ~mask if inside else -1
                if value_a & keep != value_b & keep:
                    comparison.report(f"cycle {cycle} {column}: {value_a:08x} | {value_b:08x}"
                                      f"{' (job window, paced bits masked)' if inside else ''}")
            if inside:
                record_paced(window, fields_a, fields_b, index, path_a, path_b, cycle)
                continue
            if fields_a[index["irq"]] != fields_b[index["irq"]]:
                comparison.report(f"cycle {cycle} irq: {fields_a[index['irq']]} | {fields_b[index['irq']]}")
            for name in BUS:
                position = index[name]
                if fields_a[position] != fields_b[position]:
                    comparison.report(f"cycle {cycle} {name}: {fields_a[position]} | {fields_b[position]}")
            for name, valid in BUS_DATA.items():
                compare_qualified(comparison, cycle, name, valid, fields_a, fields_b, index, False, path_a)
        else:
            raise LogError("a cycle log has no end line, or one log is longer than the other")
        if file_a.readline() or file_b.readline():
            raise LogError("text after the end line")
        if window is not None:
            print(f"note: job window from cycle {window.start} still open at the end")
            close_window(window, None, comparison)
    return windows, summary


# The harness ends its log with the edge it stopped at and the edge its plan ends at.
def check_end(line, path, next_cycle):
    words = line.split()
    try:
        cycles = int(words[words.index("cycles") + 1])
        planned = int(words[words.index("planned") + 1])
    except (ValueError, IndexError):
        raise LogError(f"{path}: unparsable end line: {line.strip()}")
    if next_cycle is None or cycles < planned or next_cycle < planned:
        raise LogError(f"{path}: the run stopped before edge {planned} of its plan")


def record_paced(window, fields_a, fields_b, index, path_a, path_b, cycle):
    for side, fields, path in ((0, fields_a, path_a), (1, fields_b, path_b)):
        for column, mask, name in PACED:
            window.record(side, name, number(fields[index[column]], path, cycle, column) & mask)


def compare_qualified(comparison, cycle, name, valid, fields_a, fields_b, index, inside, path):
    qualifier = index[valid]
    if fields_a[qualifier] != "1" or fields_b[qualifier] != "1":
        return
    value_a = fields_a[index[name]]
    value_b = fields_b[index[name]]
    if value_a == value_b:
        return
    if inside and name == "apb_prdata" and fields_a[index["apb_pwrite"]] == "0":
        mask = READ_MASK.get(number(fields_a[index["apb_paddr"]], path, cycle, "apb_paddr") & 0xFFC)
        if mask is not None:
            try:
                if int(value_a, 16) & ~mask == int(value_b, 16) & ~mask:
                    return
            except ValueError:
                pass
    comparison.report(f"cycle {cycle} {name}: {value_a} | {value_b}{' (job window)' if inside else ''}")


def close_window(window, end, comparison):
    window.end = end
    for _, _, name in PACED:
        sequence_a = window.values[0][name]
        sequence_b = window.values[1][name]
        if sequence_a != sequence_b:
            comparison.report(f"job window {window.start}-{end} {name}: values {short(sequence_a)} | {short(sequence_b)}")


def short(sequence):
    text = " ".join(f"{value:x}" for value in sequence)
    return text if len(text) <= 60 else f"{text[:60]}... ({len(sequence)} values)"


def read_transactions(path):
    streams = {}
    with open(path) as handle:
        read_header(handle, path, "axi")
        ended = False
        for number_of_line, line in enumerate(handle, start=2):
            if line.startswith("# end"):
                ended = True
                continue
            fields = line.split()
            if ended or len(fields) < 3 or not fields[0].isdigit():
                raise LogError(f"{path}:{number_of_line}: unparsable line: {line.strip()[:80]}")
            edge, channel = int(fields[0]), fields[1]
            if channel in ("AR", "R", "AW", "B"):
                key = f"{channel} ID {fields[2]}"
            elif channel == "W":
                key = "W"
            else:
                raise LogError(f"{path}:{number_of_line}: unknown channel {channel}")
            streams.setdefault(key, []).append((edge, " ".join(fields[2:])))
    if not ended:
        raise LogError(f"{path}: no end line")
    return streams


def compare_transactions(path_a, path_b, comparison):
    streams_a = read_transactions(path_a)
    streams_b = read_transactions(path_b)
    for key in sorted(set(streams_a) | set(streams_b)):
        list_a = streams_a.get(key, [])
        list_b = streams_b.get(key, [])
        for position, (item_a, item_b) in enumerate(zip(list_a, list_b)):
            if item_a[1] != item_b[1]:
                comparison.report(f"AXI {key} transfer {position}: {item_a[1]} at edge {item_a[0]}"
                                  f" | {item_b[1]} at edge {item_b[0]}", always=True)
                break
        if len(list_a) != len(list_b):
            comparison.report(f"AXI {key}: {len(list_a)} | {len(list_b)} transfers", always=True)
        print(f"AXI {key}: {len(list_a)} | {len(list_b)} transfers")
    return streams_a


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cycles_a")
    parser.add_argument("axi_a")
    parser.add_argument("cycles_b")
    parser.add_argument("axi_b")
    parser.add_argument("--defines-a", help="defines that run A must have been built with")
    parser.add_argument("--defines-b", help="defines that run B must have been built with")
    parser.add_argument("--min-cycles", type=int, default=100_000)
    parser.add_argument("--show", type=int, default=20, help="mismatches to print")
    args = parser.parse_args()

    comparison = Comparison(args.show)
    try:
        for path in (args.cycles_a, args.axi_a, args.cycles_b, args.axi_b):
            if not Path(path).is_file() or Path(path).stat().st_size == 0:
                raise LogError(f"{path}: missing or empty")
        if Path(args.cycles_a).resolve() == Path(args.cycles_b).resolve():
            raise LogError("both runs name the same log")
        windows, summary = compare_cycles(args.cycles_a, args.cycles_b, args, comparison)
        streams = compare_transactions(args.axi_a, args.axi_b, comparison)
    except (LogError, OSError) as error:
        print(f"ERROR {error}")
        print("LOCKSTEP FAIL")
        return 1

    window_cycles = sum((window.end or summary["cycles"]) - window.start for window in windows)
    print(f"cycles compared: {summary['cycles']}")
    print(f"job windows: {len(windows)}, {window_cycles} cycles: "
          + ", ".join(f"{window.start}-{window.end}" for window in windows))
    print(f"frame starts: {summary['frame_starts']}, jobs done: {summary['jobs_done']}")
    for trailer in summary["trailers"]:
        print(f"run {trailer[2:]}")

    reads = sum(len(items) for key, items in streams.items() if key.startswith("AR "))
    writes = sum(len(items) for key, items in streams.items() if key.startswith("AW "))
    problems = []
    if summary["cycles"] < args.min_cycles:
        problems.append(f"only {summary['cycles']} cycles, fewer than {args.min_cycles}")
    if not windows or summary["jobs_done"] == 0:
        problems.append("no re-encode job ran to its end")
    if summary["frame_starts"] == 0:
        problems.append("no FRAME_START")
    if reads == 0 or writes == 0:
        problems.append("no AXI reads or no AXI writes")
    for problem in problems:
        print(f"ERROR the run did not reach its cases: {problem}")
    print(f"mismatches: {comparison.mismatches}")

    if problems or comparison.mismatches:
        print("LOCKSTEP FAIL")
        return 1
    print("LOCKSTEP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
