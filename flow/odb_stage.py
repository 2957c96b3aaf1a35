# ----------------------------------------------------------------------
# odb_stage.py   Database and settings access for Python stages
# ----------------------------------------------------------------------

import os
import sys

import odb
from openroad import Design, Tech


class Stage:
    """One database read from IN_DB, with the level's Tcl settings."""

    def __init__(self):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.design.readDb(os.environ["IN_DB"])
        self.block = self.design.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        level = os.environ["LEVEL"]
        self.tcl("source flow/paths.tcl")
        self.tcl(f"source flow/{level}/config.tcl")

    def tcl(self, command):
        return self.design.evalTclString(command)

    def setting(self, name):
        return self.tcl(f"set {name}")

    def number(self, name):
        return float(self.setting(name))

    def rows(self, name):
        """A Tcl list of lists as Python lists of strings."""
        text = self.tcl(f"join [lmap item ${name} {{join $item \\x1f}}] \\x1e")
        return [[" ".join(field.split()) for field in row.split("\x1f")]
                for row in text.split("\x1e") if row.strip()]

    def items(self, name):
        text = self.tcl(f"join ${name} \\n")
        return [line for line in text.splitlines() if line.strip()]

    def um(self, value):
        return value / self.dbu

    def dbu_of(self, value):
        return int(round(value * self.dbu))

    def save(self):
        self.design.writeDb(os.environ["OUT_DB"])


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------

def pin(inst, name):
    return inst.findITerm(name)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def is_plain_register(inst):
    return inst.getMaster().getName().startswith(("sg13g2_dfr", "sg13g2_dll", "sg13g2_dlh"))


def clock_source(inst):
    """The clock port that reaches a register, through buffers and gates."""
    net = pin(inst, "CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        name = cell.getMaster().getName()
        if name.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            net = pin(cell, "CLK").getNet()
        elif name.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            net = pin(cell, "A").getNet()
        else:
            return None
    return None
