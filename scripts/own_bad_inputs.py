#!/usr/bin/env python3
"""Deliberately bad inputs for the self-test of the project's own checks.

usage: own_bad_inputs.py KIND IN OUT [MORE]
  scan-link NETLIST OUT CHAIN_LIST   chain 0 skips one flop in its middle
  scan-swap CHAIN_LIST OUT           chain 0 lists two neighbours in its middle the other way round
  cut-register NETLIST OUT NAME      the flop whose name holds NAME loads an unknown
  slvt DEF OUT                       every LVT and RVT cell becomes SLVT
  hold DEF OUT                       8,000 buffers named as hold repair names them
  m7-wire DEF OUT [FLOORPLAN_DEF]    a signal wire on M7 inside the first reserved band, every
                                     second band unreserved; the bands from FLOORPLAN_DEF
                                     where DEF has none
  m7-abstract DEF OUT                an abstract LEF with an M7 obstruction over the first
                                     band of DEF (the floorplan's)
  clock-skew DEF OUT                 six buffers in front of one SRAM's read clock pin
  outline DEF OUT                    the die 5% wider than placed
  no-port-delays SDC OUT             no input or output delay on the link and trigger ports
  state-multicycle SDC OUT           the sequencer's state loop given two cycles
"""

import re
import sys


def fail(message):
    sys.exit(f"own_bad_inputs: {message}")


def instance_span(lines, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"\w+", name) else name + " "
    for start, line in enumerate(lines):
        if escaped in line and re.match(r"^\s*\w+\s+", line):
            end = start
            while ");" not in lines[end]:
                end += 1
            return start, end
    fail(f"no instance {name}")


def scan_link(netlist, out, chain_list):
    flops = []
    with open(chain_list) as handle:
        for line in handle:
            if line.startswith("chain 1 "):
                break
            if line.strip() and not line.startswith(("#", "chain")):
                flops.append(line.strip().replace("\\", ""))
    middle = len(flops) // 2
    lines = open(netlist).read().split("\n")
    start, end = instance_span(lines, flops[middle - 1])
    feed = re.search(r"\.SI\(([^)]*)\)", " ".join(lines[start:end + 1])).group(1)
    start, end = instance_span(lines, flops[middle])
    for index in range(start, end + 1):
        lines[index] = re.sub(r"\.SI\([^)]*\)", lambda match: f".SI({feed})", lines[index])
    open(out, "w").write("\n".join(lines))
    print(f"chain 0: {flops[middle]} takes {flops[middle - 1]}'s scan input")


def scan_swap(chain_list, out):
    lines = open(chain_list).read().split("\n")
    flops = []
    for index, line in enumerate(lines):
        if line.startswith("chain 1 "):
            break
        if line.strip() and not line.startswith(("#", "chain")):
            flops.append(index)
    if len(flops) < 4:
        fail(f"chain 0 of {chain_list} is too short to swap")
    first, second = flops[len(flops) // 2 - 1], flops[len(flops) // 2]
    lines[first], lines[second] = lines[second], lines[first]
    open(out, "w").write("\n".join(lines))
    print(f"chain 0: {lines[second].strip()} and {lines[first].strip()} listed the other way round")


def cut_register(netlist, out, name):
    lines = open(netlist).read().split("\n")
    for start, line in enumerate(lines):
        if name in line and re.match(r"^\s*(DFF|SDF)\w+\s+", line):
            end = start
            while ");" not in lines[end]:
                end += 1
            for index in range(start, end + 1):
                lines[index] = re.sub(r"\.D\([^)]*\)", ".D(1'bx)", lines[index])
            open(out, "w").write("\n".join(lines))
            print(f"{line.split()[1]} loads an unknown")
            return
    fail(f"no flop named like {name}")


def sections(text):
    """Offsets of the DEF sections that the edits touch."""
    components = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    nets = re.search(r"^NETS (\d+) ;$", text, re.M)
    if not components or not nets:
        fail("no COMPONENTS or NETS section")
    return components, nets


def add_components(text, entries):
    components, _ = sections(text)
    count = int(components.group(1)) + len(entries)
    head = f"COMPONENTS {count} ;\n" + "".join(entry + "\n" for entry in entries)
    return text[:components.start()] + head + text[components.end() + 1:]


def slvt(definition, out):
    text = open(definition).read()
    components, nets = sections(text)
    body = re.sub(r"_ASAP7_75t_[LR] ", "_ASAP7_75t_SL ", text[components.end():nets.start()])
    open(out, "w").write(text[:components.end()] + body + text[nets.start():])


def hold(definition, out):
    text = open(definition).read()
    entries = [f"    - hold{index} BUFx16f_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;" for index in range(1, 8001)]
    open(out, "w").write(add_components(text, entries))


def first_m7_band(text):
    match = re.search(r"LAYER M7 .*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not match:
        fail("no M7 blockage")
    return [int(value) for value in match.groups()]


def m7_wire(definition, out, floorplan=None):
    text = open(definition).read()
    # The router's final DEF carries no blockages: take the floorplan's M7 reservation.
    if floorplan and not re.search(r"^BLOCKAGES ", text, re.M):
        section = re.search(r"^BLOCKAGES \d+ ;\n.*?^END BLOCKAGES\n", open(floorplan).read(), re.M | re.S)
        special = re.search(r"^SPECIALNETS ", text, re.M)
        if not section or not special:
            fail(f"no BLOCKAGES in {floorplan} or no SPECIALNETS in {definition}")
        text = text[:special.start()] + section.group(0) + text[special.start():]
    x0, y0, x1, y1 = first_m7_band(text)
    _, nets = sections(text)
    entry = re.compile(r"^    - (\S+) .*?\+ USE SIGNAL", re.M | re.S)
    match = entry.search(text, nets.end())
    if not match:
        fail("no signal net")
    x = (x0 + x1) // 2
    route = f" + ROUTED M7 ( {x} {y0 + 1000} ) ( * {y0 + 5000} )"
    text = text[:match.end()] + route + text[match.end():]
    bands = list(re.finditer(r"^\s*- LAYER M7 .*?;\n", text, re.M))
    for band in reversed(bands[1::2]):
        text = text[:band.start()] + text[band.end():]
    count = re.search(r"^BLOCKAGES (\d+) ;", text, re.M)
    text = text[:count.start()] + f"BLOCKAGES {int(count.group(1)) - len(bands[1::2])} ;" + text[count.end():]
    open(out, "w").write(text)
    print(f"net {match.group(1)} gets an M7 wire at x = {x}")


def m7_abstract(definition, out):
    text = open(definition).read()
    x0, y0, x1, y1 = first_m7_band(text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = 1.0 / units
    lef = [
        "VERSION 5.8 ;",
        "MACRO gtu",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {die[2] * scale:.3f} BY {die[3] * scale:.3f} ;",
        "  OBS",
        "    LAYER M7 ;",
        f"      RECT {x0 * scale:.3f} {y0 * scale:.3f} {x1 * scale:.3f} {y1 * scale:.3f} ;",
        "  END",
        "END gtu",
        "END LIBRARY",
    ]
    open(out, "w").write("\n".join(lef) + "\n")


def clock_skew(definition, out):
    text = open(definition).read()
    pin = re.search(r"\( (\S+u_macro) rclk \)", text)
    if not pin:
        fail("no SRAM read clock pin")
    macro = pin.group(1)
    place = re.search(re.escape(f"- {macro} ") + r"fakeregfile_128x64 .*?\( (\d+) (\d+) \)", text)
    x, y = place.groups()
    buffers = [f"skew_buffer_{index}" for index in range(6)]
    entries = [f"    - {name} BUFx2_ASAP7_75t_L + PLACED ( {x} {y} ) N ;" for name in buffers]
    text = add_components(text, entries)
    text = text.replace(f"( {macro} rclk )", f"( {buffers[0]} A )", 1)
    _, nets = sections(text)
    chain = [f"    - skew_net_{index} ( {buffers[index]} Y ) ( {buffers[index + 1]} A ) + USE CLOCK ;" for index in range(5)]
    chain.append(f"    - skew_net_5 ( {buffers[5]} Y ) ( {macro} rclk ) + USE CLOCK ;")
    head = f"NETS {int(nets.group(1)) + 6} ;\n" + "".join(line + "\n" for line in chain)
    open(out, "w").write(text[:nets.start()] + head + text[nets.end() + 1:])
    print(f"{macro}/rclk behind six buffers")


def outline(definition, out):
    text = open(definition).read()
    match = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text)
    if not match:
        fail("no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    wider = x0 + (x1 - x0) * 105 // 100
    open(out, "w").write(text[:match.start()] + f"DIEAREA ( {x0} {y0} ) ( {wider} {y1} ) ;" + text[match.end():])


def no_port_delays(constraints, out):
    port_sets = ("$link_inputs", "$link_outputs", "$trigger_outputs", "$core_inputs", "$core_outputs")
    kept = []
    dropped = 0
    for line in open(constraints):
        words = line.split()
        if words and words[0] in ("set_input_delay", "set_output_delay") and words[-1] in port_sets:
            dropped += 1
            continue
        kept.append(line)
    if not dropped:
        fail("no delay on the link or trigger ports")
    open(out, "w").write("".join(kept))
    print(f"{dropped} port delays dropped")


def state_multicycle(constraints, out):
    state = r"[get_cells -regexp {.*u_sequencer\.state\[[0-9]+\].*}]"
    text = open(constraints).read()
    text += f"\nset_multicycle_path -setup 2 -from {state} -to {state}\n"
    open(out, "w").write(text)


KINDS = {
    "scan-link": scan_link,
    "scan-swap": scan_swap,
    "cut-register": cut_register,
    "slvt": slvt,
    "hold": hold,
    "m7-wire": m7_wire,
    "m7-abstract": m7_abstract,
    "clock-skew": clock_skew,
    "outline": outline,
    "no-port-delays": no_port_delays,
    "state-multicycle": state_multicycle,
}

if __name__ == "__main__":
    if len(sys.argv) < 4 or sys.argv[1] not in KINDS:
        fail(__doc__)
    KINDS[sys.argv[1]](*sys.argv[2:])
