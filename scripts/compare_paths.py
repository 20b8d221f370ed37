"""Compares two reports of scripts/path_parasitics.tcl on the same netlist,
for example global-route estimate (first) against extraction (second).

    python3 scripts/compare_paths.py GR_REPORT SPEF_REPORT

Prints the ratio of the second's net capacitance to the first's at the
drivers that both worst paths pass, by the first's capacitance, and the
difference of endpoint slack, split into launch clock, capture clock and
data. Stops on a report without endpoints or on an unparsed path line.
"""

import re
import statistics
import sys

STAGE = re.compile(r"\s+(?:([0-9.]+)\s+)?([0-9.]+)\s+([0-9.-]+)\s+([0-9.-]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$")


def parse(path):
    drivers, ends = {}, {}
    end = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if line.startswith("END "):
                _, pin, slack = line.split()
                end = ends[pin] = {"slack": None if slack == "none" else float(slack),
                                   "clock_pins": [], "arrival": None}
                continue
            if end is None:
                continue
            match = STAGE.match(line)
            if match:
                cap, slew, delay, time, pin, cell = match.groups()
                if cap is not None:
                    drivers[pin] = (float(cap), float(slew), float(delay), cell)
                if pin.endswith(("/CLK", "/GCLK")) and end["arrival"] is None:
                    end["clock_pins"].append(float(time))
                elif pin.endswith(("/CLK", "/GCLK")):
                    end["clock_pins"].append(float(time))
            elif "data arrival time" in line and end["arrival"] is None:
                end["arrival"] = float(line.split()[0])
            elif re.match(r"\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+[\^v] ", line):
                sys.exit("unparsed path line in %s: %s" % (path, line))
    if not ends:
        sys.exit("no endpoint in " + path)
    return drivers, ends


def main():
    first, first_ends = parse(sys.argv[1])
    second, second_ends = parse(sys.argv[2])
    common = [pin for pin in second if pin in first and "clk" not in pin]
    print("drivers on both worst paths: %d" % len(common))
    for low, high in ((0.01, 0.03), (0.03, 0.06), (0.06, 0.1), (0.1, 0.2), (0.2, 10.0)):
        ratios = [second[p][0] / first[p][0] for p in common if low <= first[p][0] < high]
        if ratios:
            print("  first's cap %.2f to %.2f pF: %3d drivers, median ratio %.3f"
                  % (low, high, len(ratios), statistics.median(ratios)))
    launch, capture, data, slack = [], [], [], []
    for pin, end in second_ends.items():
        other = first_ends.get(pin)
        if other is None or end["slack"] is None or other["slack"] is None:
            continue
        slack.append(end["slack"] - other["slack"])
        if len(end["clock_pins"]) >= 2 and len(other["clock_pins"]) >= 2 and end["arrival"] and other["arrival"]:
            launch.append(end["clock_pins"][0] - other["clock_pins"][0])
            capture.append(end["clock_pins"][-1] - other["clock_pins"][-1])
            data.append((end["arrival"] - end["clock_pins"][0]) - (other["arrival"] - other["clock_pins"][0]))
    if not slack:
        sys.exit("no endpoint in both reports")
    print("endpoints in both: %d" % len(slack))
    for name, values in (("slack", slack), ("launch clock", launch), ("capture clock", capture),
                         ("data", data)):
        if values:
            print("  %-14s second - first: median %+.3f, mean %+.3f ns" %
                  (name, statistics.median(values), statistics.mean(values)))


main()
