"""Collect the exit-criteria figures of one run into a reStructuredText table
(doc/exit_figures.rst) and a Markdown table for the README.

Reads the reports that make chip-clocks, make flat-timing, make core-clocks
and make power leave in build/. Fails on a missing report or figure."""
import argparse
import re
import sys
from pathlib import Path


def read(path):
    if not path.is_file():
        sys.exit(f"exit_figures: no report {path}")
    return path.read_text()


def figure(text, pattern, path):
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"exit_figures: {path} has no line matching {pattern!r}")
    return match.groups() if len(match.groups()) > 1 else match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--run", required=True, help="name of the run, as in runs/")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--markdown", required=True)
    args = parser.parse_args()
    build = Path(args.build)

    chip = {}
    for corner in ("slow", "fast"):
        path = build / "chip_flow" / f"clocks_{corner}.txt"
        text = read(path)
        values = {}
        for name, value in re.findall(rf"^FIGURE {corner}\s+(\S+)\s+(-?[0-9.]+)\s", text, re.M):
            values[name] = float(value)
        hosts = {}
        for pin, delay in re.findall(rf"^HOST {corner}\s+(\S+)\s+out \w+ from \w+ (-?[0-9.]+)", text, re.M):
            hosts.setdefault(pin, []).append(float(delay))
        if len(hosts) != 9 or any(len(delays) != 4 for delays in hosts.values()):
            sys.exit(f"exit_figures: {path} does not hold four delays for each of the nine host pins")
        values["hosts"] = hosts
        chip[corner] = values

    flat = {}
    for corner in ("slow", "fast"):
        path = build / "targets" / "flat" / f"func_{corner}.txt"
        text = read(path)
        flat[corner] = [float(figure(text, rf"^FIGURE func\s+{corner}\s+{name}\s+(-?[0-9.]+)", path))
                        for name in ("core_insertion", "core_skew")]

    core = {}
    for corner in ("slow", "fast"):
        path = build / "core" / "clocks" / f"{corner}.txt"
        text = read(path)
        core[corner] = [float(figure(text, rf"^FIGURE {corner} {name}\s+(-?[0-9.]+) ns", path))
                        for name in ("insertion", "skew")]

    path = build / "targets" / "power" / "power.txt"
    text = read(path)
    idle = float(figure(text, r"^FIGURE idle_stdcell_mw\s+(-?[0-9.]+)", path))
    full = float(figure(text, r"^FIGURE full_stdcell_mw\s+(-?[0-9.]+)", path))

    def ns(value):
        return f"{value:.3f} ns"

    rows = []
    for lane in range(3):
        for kind, name in (("setup", "setup"), ("hold", "hold")):
            for edge, label in (("rise", "rising edge, I"), ("fall", "falling edge, Q")):
                key = f"adc{lane}_{edge}_{kind}_slack"
                rows.append((f"lane {lane} capture {name} slack, {label}", "at least 0",
                             ns(chip["slow"][key]), ns(chip["fast"][key]), "chip-clocks"))
        key = f"adc{lane}_data_spread"
        rows.append((f"lane {lane} data pad-to-flop spread", "at most 0.8 ns",
                     ns(chip["slow"][key]), ns(chip["fast"][key]), "chip-clocks"))
    for pin in sorted(chip["slow"]["hosts"], key=lambda p: (p.startswith("host_clk"), p)):
        slow = chip["slow"]["hosts"][pin]
        fast = chip["fast"]["hosts"][pin]
        rows.append((f"{pin} output delay", "",
                     f"{min(slow):.3f} to {max(slow):.3f} ns", f"{min(fast):.3f} to {max(fast):.3f} ns",
                     "chip-clocks"))
    rows.append(("host port spread of the nine delays", "at most 1.0 ns",
                 ns(chip["slow"]["host_spread"]), ns(chip["fast"]["host_spread"]), "chip-clocks"))
    for lane in range(3):
        rows.append((f"lane {lane} ADC tree insertion and skew", "at most 3.5 and 0.5 ns",
                     f"{chip['slow'][f'adc{lane}_insertion']:.3f}, {chip['slow'][f'adc{lane}_skew']:.3f} ns",
                     f"{chip['fast'][f'adc{lane}_insertion']:.3f}, {chip['fast'][f'adc{lane}_skew']:.3f} ns",
                     "chip-clocks"))
    rows.append(("core tree insertion and skew from the core_clk pad, flat", "at most 3.5 and 0.7 ns",
                 f"{flat['slow'][0]:.3f}, {flat['slow'][1]:.3f} ns",
                 f"{flat['fast'][0]:.3f}, {flat['fast'][1]:.3f} ns", "flat-timing"))
    rows.append(("crx_core's own tree insertion and skew", "at most 2.0 and 0.35 ns",
                 f"{core['slow'][0]:.3f}, {core['slow'][1]:.3f} ns",
                 f"{core['fast'][0]:.3f}, {core['fast'][1]:.3f} ns", "core-clocks"))
    rows.append(("idle and full-load standard-cell power, typical", "",
                 f"{idle:.2f} and {full:.2f} mW", "", "power"))
    rows.append(("idle over full-load standard-cell power", "at most 15%",
                 f"{100.0 * idle / full:.1f}%", "", "power"))

    header = ("figure", "target", "slow", "fast", "make target")
    lines = [f".. Written by verify/exit_figures.py from the reports of {args.run} ({args.commit}).", "",
             ".. list-table:: Exit-criteria figures, run " + f"{args.run} ({args.commit})",
             "   :header-rows: 1", "   :widths: 40 16 18 18 8", ""]
    for row in (header, *rows):
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    Path(args.rst).write_text("\n".join(lines) + "\n")

    markdown = [f"<!-- written by verify/exit_figures.py from the reports of {args.run} ({args.commit}) -->",
                "| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    markdown += ["| " + " | ".join(row) + " |" for row in rows]
    Path(args.markdown).write_text("\n".join(markdown) + "\n")
    print(f"exit_figures: {len(rows)} figures of {args.run} in {args.rst} and {args.markdown}")


if __name__ == "__main__":
    main()
