#!/usr/bin/env python3
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))

from bus_segments import expected_segments  # noqa: E402

SEGMENTS = expected_segments()
FLOP = "DFFHQNx1_ASAP7_75t_R"
STATIONS = ["u_dispatch.g_bus[0].valid_q", "u_dispatch.g_bus[1].valid_q", "u_east1.valid_q", "u_east2.valid_q",
            "u_west2.result_q", "u_west1.result_q", "head_waiting_q"]
SLICE_PINS = [("clk", "INPUT"), ("in0_bus[0]", "INPUT"), ("in1_bus[0]", "INPUT"), ("ctl_timeout[0]", "INPUT"),
              ("rst_n", "INPUT"), ("rsp_valid", "OUTPUT"), ("res_bus[0]", "OUTPUT"), ("sts_idle_request", "OUTPUT")]
GROUPS = [("payload", "in"), ("control", "in"), ("response", "out")]


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def slice_name(number):
    return "g_slice[%d].u_slice" % number


# segment ends of a flat timing run, each segment one net between two flops

def segments_file(check, mode, corner):
    lines = ["check %s" % check, "mode %s" % mode, "corner %s" % corner, "parasitics extracted",
             "clocks propagated", "top_netlist 6_final.v", "slice_netlist 6_final.v"]
    for name, bus in SEGMENTS.items():
        lines.append("segment %s bus=%s slack_ps=12.5 from=cells:^%s_from\\. to=cells:^%s_to\\."
                     % (name, bus, name, name))
        lines.append("path %s %s_from.q/CLK %s_to.q/D" % (name, name, name))
    return "\n".join(lines) + "\n"


# a top of eight slices in two rows with the flops in the channel between them

def top_def():
    components = []
    for number in range(8):
        north = number < 4
        components.append("    - %s inr_slice + FIXED ( %d %d ) %s ;"
                          % (escape(slice_name(number)), 60000 + 110000 * (number % 4), 148000 if north else 0,
                             "N" if north else "MX"))
    for index, name in enumerate(STATIONS):
        components.append("    - %s %s + PLACED ( %d 100000 ) N ;" % (escape(name), FLOP, 60000 + 60000 * index))
    nets = []
    for index, name in enumerate(SEGMENTS):
        x = 60000 + 9000 * index
        components.append("    - %s_from.q %s + PLACED ( %d 114000 ) N ;" % (name, FLOP, x))
        components.append("    - %s_to.q %s + PLACED ( %d 114000 ) N ;" % (name, FLOP, x + 5000))
        nets.append("    - %s ( %s_from.q QN ) ( %s_to.q D ) + USE SIGNAL + ROUTED M4 ( %d 114000 ) ( %d 114000 ) ;"
                    % (name, name, name, x, x + 5000))
    clock = " ".join("( %s clk )" % escape(slice_name(number)) for number in range(8))
    nets += ["    - clk ( PIN clk ) %s + USE CLOCK" % clock,
             "      + ROUTED M5 ( 10000 228000 ) ( 10000 120000 ) ;",
             "    - scan_en ( PIN scan_en ) ( %s SE ) + USE SIGNAL" % escape(STATIONS[2]),
             "      + ROUTED M2 ( 30000 228000 ) ( 30000 100000 ) ;"]
    pins = []
    for port, x in (("clk", 10000), ("scan_en", 30000)):
        pins += ["    - %s + NET %s + DIRECTION INPUT + USE SIGNAL" % (port, port),
                 "      + PORT",
                 "        + LAYER M4 ( -18 0 ) ( 18 72 )",
                 "        + PLACED ( %d 228000 ) N ;" % x]
    return "\n".join(["VERSION 5.8 ;", "DESIGN inr_top ;", "UNITS DISTANCE MICRONS 1000 ;",
                      "DIEAREA ( 0 0 ) ( 500000 228000 ) ;",
                      "COMPONENTS %d ;" % len(components)] + components + ["END COMPONENTS",
                      "PINS %d ;" % (len(pins) // 4)] + pins + ["END PINS",
                      "NETS %d ;" % (len(SEGMENTS) + 2)] + nets + ["END NETS", "END DESIGN", ""])


def top_netlist():
    lines = ["module inr_top (clk, scan_en);", "  input clk;", "  input scan_en;"]
    for name in SEGMENTS:
        lines.append("  %s \\%s_from.q  (.CLK(clk), .D(launch), .QN(%s));" % (FLOP, name, name))
        lines.append("  %s \\%s_to.q  (.CLK(clk), .D(%s), .QN(%s_spare));" % (FLOP, name, name, name))
    for number in range(8):
        lines.append("  inr_slice \\%s  (.clk(clk));" % slice_name(number))
    return "\n".join(lines + ["endmodule", ""])


def slice_lef():
    lines = ["VERSION 5.8 ;", "MACRO inr_slice", "  CLASS BLOCK ;", "  SIZE 100 BY 80 ;"]
    for index, (pin, direction) in enumerate(SLICE_PINS):
        x = 5 + 10 * index
        lines += ["  PIN %s" % pin, "    DIRECTION %s ;" % direction, "    PORT", "      LAYER M4 ;",
                  "        RECT %d 0 %d.1 0.037 ;" % (x, x), "    END", "  END %s" % pin]
    return "\n".join(lines + ["END inr_slice", "END LIBRARY", ""])


def tracks_log():
    return "\n".join([
        "pass  M7 routing tracks of the top avoid the chip's tracks (0 found on them)",
        "pass  no placed macro has M7 geometry (none)",
        "M7 shapes         count  too close",
        "wire                 12          0",
        "special wire          0          0",
        "total                12          0",
        "note  closest M7 shape edge 0.048 um from a chip track's centre",
        "pass  no M7 shape within 0.048 um of a chip track's centre (0 found)",
        "reserved tracks: PASS",
        "exit 0",
        "",
    ])


# budget check and slice group timing, in the layout of their scripts

def groups_file():
    return "\n".join([
        "set input_groups {",
        "  payload     {in0_bus[11:330] in1_bus[11:330]}",
        "  control     {ctl_timeout* ctl_scan_enable ctl_abort_grant}",
        "}",
        "set output_groups {",
        "  response    {rsp_valid rsp_record*}",
        "}",
        "",
    ])


def budget_report(checks):
    lines = ["%-20s %-6s %-12s %-4s %-5s %5s %5s %9s %7s %8s  %s"
             % ("instance", "orient", "group", "dir", "check", "pins", "timed", "worst", "budget", "margin", "verdict")]
    for number in range(8):
        for group, direction in GROUPS:
            for check in checks:
                lines.append("%-20s %-6s %-12s %-4s %-5s %5d %5d %9.1f %7.1f %8.1f  %s"
                             % (slice_name(number), "R0" if number < 4 else "MX", group, direction, check,
                                4, 4, 300.0 + number, 333.0, 33.0 - number, "pass"))
    lines += ["", "%-12s %-4s %-5s %9s %7s %8s  %-20s %-6s %s"
              % ("group", "dir", "check", "worst", "budget", "margin", "worst context", "orient", "pin")]
    for group, direction in GROUPS:
        for check in checks:
            lines.append("%-12s %-4s %-5s %9.1f %7.1f %8.1f  %-20s %-6s %s"
                         % (group, direction, check, 307.0, 333.0, 26.0, slice_name(7), "MX",
                            slice_name(7) + "/rsp_valid"))
    lines += ["", "%-20s %-6s %8s %8s %8s %8s" % ("instance", "orient", "early", "late", "slew", "insertion")]
    for number in range(8):
        lines.append("%-20s %-6s %8.1f %8.1f %8.1f %8.1f"
                     % (slice_name(number), "R0" if number < 4 else "MX", 270.0, 331.0, 23.0, 172.5))
    return "\n".join(lines + [""])


def slice_timing(corner, checks):
    lines = ["corner %s" % corner, "netlist /build/inr_slice/6_final.v", "spef /build/signoff/SS.spef",
             "sdc /constraints/inr_slice.sdc", "wns_ps 8.1", "whs_ps 11.1"]
    for group, direction in GROUPS:
        for check in checks:
            lines.append("group %s %s %s ports=4 slack_ps=37.1 start=in0_bus[77] end=u_lane/q_reg/D"
                         % (group, direction, check))
    return "\n".join(lines + ["complete 1", ""])


FILES = {
    "func_slow.segments": segments_file("setup", "func", "slow"),
    "func_fast.segments": segments_file("hold", "func", "fast"),
    "shift_slow.segments": segments_file("setup", "shift", "slow"),
    "shift_fast.segments": segments_file("hold", "shift", "fast"),
    "6_final.def": top_def(),
    "6_final.v": top_netlist(),
    "inr_slice.lef": slice_lef(),
    "tracks.log": tracks_log(),
    "groups.tcl": groups_file(),
    "top_slow.rpt": budget_report(["setup", "hold"]),
    "top_slow.log": "parasitics: extracted, /build/inr_top/6_final.spef\nslice budgets: PASS (48 groups)\n",
    "top_fast.rpt": budget_report(["hold"]),
    "slice_slow.txt": slice_timing("slow", ["setup", "hold"]),
    "slice_fast.txt": slice_timing("fast", ["hold"]),
}

COMMANDS = {
    "bus_segments": ["flow/bus_segments.py", "--slow", "func_slow.segments", "--fast", "func_fast.segments",
                     "--shift-slow", "shift_slow.segments", "--shift-fast", "shift_fast.segments",
                     "--def", "6_final.def", "--lef", "inr_slice.lef", "--netlist", "6_final.v",
                     "--output", "bus_segments.rst"],
    "bus_routes": ["flow/bus_routes.py", "--def", "6_final.def", "--lef", "inr_slice.lef",
                   "--segments", "func_slow.segments", "--tracks-log", "tracks.log",
                   "--output", "bus_routes.rst", "--pins-output", "pins.rst"],
    "budgets_doc": ["flow/budgets_doc.py", "--groups", "groups.tcl", "--top-slow", "top_slow.rpt",
                    "--top-fast", "top_fast.rpt", "--slice-slow", "slice_slow.txt", "--slice-fast", "slice_fast.txt",
                    "--output", "budget_tables.rst"],
}


def drop(pattern):
    return lambda text: "".join(line for line in text.splitlines(True) if not re.search(pattern, line))


def swap(old, new):
    def change(text):
        assert old in text, old
        return text.replace(old, new, 1)
    return change


def cut(pattern):
    return lambda text: text[:re.search(pattern, text, re.M).start()]


def remove(text):
    return None


# generator, case, file, change, message
CASES = [
    ("bus_segments", "segment missing from the hold run", "func_fast.segments", drop(r" res_w1_head "),
     r"func_fast.segments has no slack line for the segments res_w1_head$"),
    ("bus_segments", "segment line without its far end", "func_slow.segments",
     swap(r" to=cells:^sts_w2_w1_to\.", ""), r"segment sts_w2_w1 has the fields bus slack_ps from, not"),
    ("bus_segments", "segment on another bus", "func_slow.segments", swap("bus=rsp", "bus=sts"),
     r"segment rsp_slice0_head on bus sts is not in the bus plan"),
    ("bus_segments", "segment given twice", "shift_slow.segments",
     lambda text: text + "segment in1_e1_e2 bus=in1 slack_ps=1.0 from=any to=any\n",
     r"segment in1_e1_e2 is given twice"),
    ("bus_segments", "slack that is not a number", "shift_fast.segments", swap("slack_ps=12.5", "slack_ps=12.5ps"),
     r"segment in0_head_pair0 has the slack '12.5ps'"),
    ("bus_segments", "line of no known kind", "func_slow.segments", lambda text: text + "wns_ps -3.0 ps\n",
     r"func_slow.segments line \d+ cannot be read: wns_ps -3.0 ps"),
    ("bus_segments", "header without the clocks", "func_slow.segments", drop(r"^clocks "),
     r"func_slow.segments has no clocks line"),
    ("bus_segments", "shift hold run missing", "shift_fast.segments", remove,
     r"cannot read .*shift_fast.segments \(No such file or directory\)"),
    ("bus_segments", "shift setup run without its hold run", "drop --shift-fast", None,
     r"--shift-slow and --shift-fast are given together or not at all"),
    ("bus_segments", "component without a placement", "6_final.def",
     swap("%s + PLACED ( 240000 100000 ) N" % FLOP, FLOP), r"component not placed or not read: - u_east2"),
    ("bus_segments", "DEF cut inside its components", "6_final.def", cut(r"^    - u_west1"),
     r"6_final.def has no complete COMPONENTS section"),
    ("bus_segments", "DEF without slice 6", "6_final.def", drop(r"g_slice\\\[6\\\]"),
     r"6_final.def: the slice instances g_slice\[6\].u_slice are missing"),
    ("bus_segments", "netlist without slice 2", "6_final.v", drop(r"g_slice\[2\]"),
     r"6_final.v: the slice instances g_slice\[2\].u_slice are missing"),
    ("bus_segments", "station E2 not placed", "6_final.def", drop(r"u_east2\.valid_q"),
     r"6_final.def has no placed registers of E2$"),
    ("bus_segments", "abstract without status pins", "inr_slice.lef", swap("PIN sts_idle_request", "PIN busy"),
     r"inr_slice.lef has no sts_\* pins"),
    ("bus_segments", "abstract of another macro", "inr_slice.lef", swap("MACRO inr_slice", "MACRO inr_top"),
     r"inr_slice.lef has no macro inr_slice with a size and pins"),

    ("bus_routes", "DEF missing bus 1", "6_final.def", drop(r"^    - in1_\w+ \("),
     r"6_final.def has no routed wire on the segments in1_head_pair0, in1_head_e1, in1_e1_pair1, in1_e1_e2, "
     r"in1_e2_pair2, in1_e2_pair3$"),
    ("bus_routes", "scan enable not routed", "6_final.def",
     swap("\n      + ROUTED M2 ( 30000 228000 ) ( 30000 100000 )", ""),
     r"has no routed wire on the segments scan_en$"),
    ("bus_routes", "tracks log without its verdict", "tracks.log", drop(r"^reserved tracks"),
     r"tracks.log has no verdict line of the reserved-track check"),
    ("bus_routes", "tracks log without its exit status", "tracks.log", drop(r"^exit"),
     r"tracks.log does not end with the check's exit status"),
    ("bus_routes", "tracks log with a traceback", "tracks.log",
     swap("reserved tracks", "Traceback (most recent call last):\nreserved tracks"),
     r"tracks.log cannot be read: Traceback"),
    ("bus_routes", "tracks log missing", "tracks.log", remove, r"cannot read .*tracks.log"),
    ("bus_routes", "DEF without slice 3", "6_final.def", drop(r"g_slice\\\[3\\\]\.u_slice inr_slice"),
     r"6_final.def: the slice instances g_slice\[3\].u_slice are missing"),
    ("bus_routes", "slice 5 placed but not connected", "6_final.def", swap(r"( g_slice\[5\].u_slice clk ) ", ""),
     r"nets of .*6_final.def: the slice instances g_slice\[5\].u_slice are missing"),
    ("bus_routes", "component without a placement", "6_final.def", swap("%s + PLACED ( 300000 100000 ) N" % FLOP, FLOP),
     r"component not placed or not read: - u_west2"),
    ("bus_routes", "net statement not read", "6_final.def", swap("    - ctl_e1_e2 (", "    ctl_e1_e2 ("),
     r"NETS statement not read: ctl_e1_e2"),
    ("bus_routes", "pin without a placement", "6_final.def", swap("+ PLACED ( 30000 228000 ) N ;", ";"),
     r"pin scan_en has no direction, layer or placement"),
    ("bus_routes", "nets section ending inside a net", "6_final.def", swap("( 30000 100000 ) ;", "( 30000 100000 )"),
     r"NETS ends inside a statement"),
    ("bus_routes", "DEF cut after its pins", "6_final.def", cut(r"^NETS "), r"has no complete NETS"),
    ("bus_routes", "DEF without END DESIGN", "6_final.def", drop(r"^END DESIGN"), r"has no complete END DESIGN"),
    ("bus_routes", "segment missing", "func_slow.segments", drop(r" rsp_slice7_w2 "),
     r"has no slack line for the segments rsp_slice7_w2$"),

    ("budgets_doc", "SS report without the control group", "top_slow.rpt", drop(r"^g_slice.* control "),
     r"top_slow.rpt has no setup figure of group control in g_slice\[0\].u_slice, .* g_slice\[7\].u_slice$"),
    ("budgets_doc", "FF report without slice 4's response", "top_fast.rpt", drop(r"^g_slice\[4\].* response "),
     r"top_fast.rpt has no hold figure of group response in g_slice\[4\].u_slice$"),
    ("budgets_doc", "SS report without a worst context", "top_slow.rpt", drop(r"^payload .* hold "),
     r"top_slow.rpt has no worst context of group payload \(hold\)"),
    ("budgets_doc", "FF report without a slice's clock", "top_fast.rpt", drop(r"^g_slice\[1\].*172\.5$"),
     r"top_fast.rpt has no clock reference of g_slice\[1\].u_slice$"),
    ("budgets_doc", "FF report without its clock table", "top_fast.rpt", cut(r"^instance +orient +early"),
     r"top_fast.rpt has no clock table$"),
    ("budgets_doc", "SS report with a row cut short", "top_slow.rpt", swap("  pass\n", "\n"),
     r"top_slow.rpt line 2 cannot be read: g_slice\[0\].u_slice"),
    ("budgets_doc", "SS report without its log", "top_slow.log", remove, r"cannot read .*top_slow.log"),
    ("budgets_doc", "log without its parasitics", "top_slow.log", drop(r"^parasitics"),
     r"top_slow.log has no parasitics line"),
    ("budgets_doc", "group file line cannot be read", "groups.tcl", swap("  control     {", "  control     ("),
     r"groups.tcl: input_groups line cannot be read: control"),
    ("budgets_doc", "slice timing without the payload group", "slice_slow.txt", drop(r"^group payload in hold"),
     r"slice_slow.txt has no slack of the groups payload \(hold\)$"),
    ("budgets_doc", "slice timing with a line of no known kind", "slice_fast.txt", swap("whs_ps 11.1", "whs 11.1 ps"),
     r"slice_fast.txt line 6 cannot be read: whs 11.1 ps"),
    ("budgets_doc", "slice timing missing", "slice_fast.txt", remove, r"cannot read .*slice_fast.txt"),
]


def run(generator, folder, files, dropped=None):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for name, text in files.items():
        if text is not None:
            (folder / name).write_text(text)
    command = [sys.executable, str(ROOT / COMMANDS[generator][0])]
    arguments = COMMANDS[generator][1:]
    for index in range(0, len(arguments), 2):
        if arguments[index] != dropped:
            command += [arguments[index], str(folder / arguments[index + 1])]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    output = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/layout_checks/release_generators").resolve()
    failures = 0

    # complete inputs
    for generator in COMMANDS:
        result = run(generator, output / generator / "complete", FILES)
        if result.returncode != 0:
            print("FAIL  %s on complete inputs: %s" % (generator, (result.stderr or result.stdout).strip()))
            failures += 1
        else:
            print("pass  %s on complete inputs" % generator)

    # each incomplete input stops its generator with the reason
    for index, (generator, case, name, change, message) in enumerate(CASES):
        files = dict(FILES)
        dropped = None
        if name.startswith("drop "):
            dropped = name.split()[1]
        else:
            files[name] = change(files[name])
        result = run(generator, output / generator / ("case%02d" % index), files, dropped)
        said = (result.stderr + result.stdout).strip()
        if result.returncode != 0 and re.search(message, said, re.M):
            print("pass  %s stops on %s: %s" % (generator, case, said.splitlines()[-1]))
        else:
            print("FAIL  %s on %s: exit %d, %s" % (generator, case, result.returncode, said or "no message"))
            failures += 1

    print("release generators: %s (%d cases)" % ("FAIL" if failures else "PASS", len(CASES) + len(COMMANDS)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
