# ----------------------------------------------------------------------
# stitch_scan.py   Scan chains by clock domain and location
# ----------------------------------------------------------------------

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_stage import Stage, clock_source, driver, fail, is_plain_register, is_scan_flop, pin

stage = Stage()
block = stage.block
row_bin = stage.dbu_of(stage.number("scan_row_bin"))


def through_buffer(net):
    """The net behind a port buffer, or the port's own net."""
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
        return pin(loads[0].getInst(), "X").getNet()
    return net


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Scan flops by clock domain
flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
domains = {}
for inst in flops:
    source = clock_source(inst)
    if source is None:
        fail(f"{inst.getName()} has no clock port")
    domains.setdefault(source, []).append(inst)
plain = [inst.getName() for inst in block.getInsts() if is_plain_register(inst)]
if plain:
    fail(f"{len(plain)} registers are not scan flops, for example {plain[0]}")


# A register whose output feeds only the data input of one register of its
# domain, such as a synchronizer's first stage, stays just ahead of it, so
# that no chain leaves a stage in the middle of such a pair
def successor(inst, domain):
    q = pin(inst, "Q").getNet()
    if q is None or q.getBTerms():
        return None
    loads = [iterm for iterm in q.getITerms() if iterm.isInputSignal()]
    if len(loads) != 1 or loads[0].getMTerm().getName() != "D":
        return None
    follower = loads[0].getInst()
    return follower if follower in domain else None


def units(members):
    member_set = set(members)
    following = {}
    led = set()
    for inst in members:
        after = successor(inst, member_set)
        if after is not None and after not in led and after is not inst:
            following[inst] = after
            led.add(after)
    groups = []
    seen = set()
    for inst in members:
        if inst in led or inst in seen:
            continue
        group = [inst]
        seen.add(inst)
        while group[-1] in following and following[group[-1]] not in seen:
            group.append(following[group[-1]])
            seen.add(group[-1])
        groups.append(group)
    for inst in members:
        if inst not in seen:
            groups.append([inst])
            seen.add(inst)
    return groups


# Serpentine order: bins of rows from south to north, west to east in even
# bins and back in odd ones
def serpentine(groups):
    def key(group):
        x, y = centre(group[0])
        band = y // row_bin
        return (band, x if band % 2 == 0 else -x)
    return sorted(groups, key=key)


plan = stage.rows("scan_domains")
chains = []
for clock, count in plan:
    count = int(count)
    if clock not in domains:
        fail(f"no scan flop is clocked by {clock}")
    groups = serpentine(units(domains.pop(clock)))
    length = sum(len(group) for group in groups) / count
    chain = []
    done = 0
    made = 0
    for group in groups:
        chain.extend(group)
        done += len(group)
        if made < count - 1 and done >= length * (made + 1):
            chains.append((clock, chain))
            chain = []
            made += 1
    chains.append((clock, chain))
if domains:
    fail("scan flops on clocks without a chain: " + " ".join(domains))


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    return bterm


first = int(stage.setting("scan_first_chain"))
scan_enable = through_buffer(port_net("scan_en").getNet())
for index, (clock, chain) in enumerate(chains, start=first):
    previous = through_buffer(port_net(f"scan_in[{index}]").getNet())
    for inst in chain:
        pin(inst, "SCE").connect(scan_enable)
        pin(inst, "SCD").connect(previous)
        previous = pin(inst, "Q").getNet()
        if previous is None:
            previous = odb.dbNet.create(block, f"scan_q_{inst.getName()}")
            pin(inst, "Q").connect(previous)

    # The scan output was tied low in the RTL: its buffer now takes the chain
    out_net = port_net(f"scan_out[{index}]").getNet()
    source = driver(out_net)
    if source is not None and source.getInst().getMaster().getName().startswith("sg13g2_buf_"):
        buffer_in = pin(source.getInst(), "A")
        tie_net = buffer_in.getNet()
        buffer_in.connect(previous)
    else:
        tie_net = out_net
        port_net(f"scan_out[{index}]").connect(previous)
    for iterm in list(tie_net.getITerms()):
        cell = iterm.getInst()
        if cell.getMaster().getName().startswith("sg13g2_tie") and len(tie_net.getITerms()) == 1:
            odb.dbInst.destroy(cell)
    if not tie_net.getITerms() and not tie_net.getBTerms():
        odb.dbNet.destroy(tie_net)
    print(f"chain {index}  {clock:<10}{len(chain):>6} flops")

stage.save()
