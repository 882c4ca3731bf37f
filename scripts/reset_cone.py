import re
import sys

import odb

# TARGETS
# The plan SRAMs' inputs and the APB side's access registers must not change between edges of
# their clock when core_rst_n falls. Each target register and every register that its data,
# enable or clock gate reads must therefore have no asynchronous reset from core_rst_n.
PLAN_SRAM = re.compile(r"^RM_IHPSG13_1P_512x32")
PLAN_SRAM_COUNT = 2
SRAM_UNTIMED_PINS = re.compile(r"^(A_CLK|A_DLY|A_BIST|VDD|VSS)")
APB_REGISTERS = re.compile(r"^u_apb[./]")
# Synchronizer stages take a level of the other clock at any time, so they are not targets.
SYNCHRONIZER_STAGE = re.compile(r"_sync[./]stage")
CORE_RESET = "core_rst_n"
TIE_CELLS = re.compile(r"^sg13g2_tie")
# The core reset synchronizer may be read as data: a register that samples the reset only on its
# own edge either keeps its decision or clears it, whole.
RESET_SYNCHRONIZER = re.compile(r"u_core_reset_sync[./]")
BLOCKS = re.compile(r"^(RM_IHPSG13|rld_slice)")

failures = []


def is_sequential(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return "CLK" in names or "GATE" in names or "GATE_N" in names


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def input_iterms(inst, names=None):
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.getNet() is None:
            continue
        if names is None or iterm.getMTerm().getName() in names:
            yield iterm


# The cell that drives a pin's net, once a walk; a port's name or None where no cell drives it.
def driving_cell(iterm, seen):
    source = driver(iterm.getNet())
    if source is None or isinstance(source, odb.dbBTerm):
        return source.getName() if source is not None else None, None
    inst = source.getInst()
    if inst.getId() in seen:
        return None, None
    seen.add(inst.getId())
    return None, inst


# DATA CONE
# Registers behind a pin, through combinational cells only.
def source_registers(iterm, found, seen):
    _, inst = driving_cell(iterm, seen)
    if inst is None:
        return
    master = inst.getMaster()
    if TIE_CELLS.match(master.getName()) or BLOCKS.match(master.getName()):
        return
    if is_sequential(master):
        if not RESET_SYNCHRONIZER.search(inst.getName()):
            found[inst.getName()] = inst
        return
    for pin in input_iterms(inst):
        source_registers(pin, found, seen)


# Data, enable and clock gate of a register, scan pins left out (they act only in shift mode).
def register_inputs(inst):
    names = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
    pins = []
    if "GCLK" in names:
        pins.append("GATE")
    elif "D" in names:
        pins.append("D")
    pins.append("CLK")
    return list(input_iterms(inst, pins))


def gate_of(clock_pin, seen):
    source = driver(clock_pin.getNet())
    while source is not None and not isinstance(source, odb.dbBTerm):
        inst = source.getInst()
        if inst.getId() in seen:
            return None
        seen.add(inst.getId())
        names = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
        if "GCLK" in names:
            return inst
        inputs = list(input_iterms(inst))
        if len(inputs) != 1:
            return None
        source = driver(inputs[0].getNet())
    return None


def cone(inst):
    found = {}
    for pin in register_inputs(inst):
        if pin.getMTerm().getName() == "CLK":
            gate = gate_of(pin, set())
            if gate is not None:
                found[gate.getName()] = gate
                for gate_pin in input_iterms(gate, ["GATE"]):
                    source_registers(gate_pin, found, set())
        else:
            source_registers(pin, found, set())
    return found


# RESET SOURCE
# The ports behind an asynchronous reset pin, through buffers, muxes and reset synchronizers.
def reset_ports(iterm, ports, seen):
    if driver(iterm.getNet()) is None:
        ports.add("undriven")
        return
    port, inst = driving_cell(iterm, seen)
    if port is not None:
        ports.add(port)
    if inst is None:
        return
    master = inst.getMaster()
    if TIE_CELLS.match(master.getName()):
        return
    if is_sequential(master):
        for pin in input_iterms(inst, ["RESET_B", "SET_B"]):
            reset_ports(pin, ports, seen)
        return
    for pin in input_iterms(inst):
        reset_ports(pin, ports, seen)


def core_reset(inst):
    ports = set()
    for pin in input_iterms(inst, ["RESET_B", "SET_B"]):
        reset_ports(pin, ports, set())
    return CORE_RESET in ports


def check(group, targets):
    registers = dict(targets)
    for inst in targets.values():
        registers.update(cone(inst))
    cleared = sorted(name for name, inst in registers.items() if core_reset(inst))
    print(f"{group}: {len(targets)} target registers, {len(registers)} registers with their cones, "
          f"{len(cleared)} cleared by {CORE_RESET}")
    for name in cleared:
        failures.append(f"{group}: {name} has an asynchronous reset from {CORE_RESET}")


# DATABASE
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# PLAN SRAM INPUTS
srams = [inst for inst in block.getInsts() if PLAN_SRAM.match(inst.getMaster().getName())]
if len(srams) != PLAN_SRAM_COUNT:
    failures.append(f"plan SRAMs: {len(srams)} found, {PLAN_SRAM_COUNT} expected")
input_registers = {}
for sram in srams:
    for pin in input_iterms(sram):
        if not SRAM_UNTIMED_PINS.match(pin.getMTerm().getName()):
            source_registers(pin, input_registers, set())
if srams and not input_registers:
    failures.append("plan SRAMs: no input register found")
check("plan SRAM inputs", input_registers)

# APB ACCESS REGISTERS
apb = {inst.getName(): inst for inst in block.getInsts()
       if APB_REGISTERS.match(inst.getName()) and is_sequential(inst.getMaster())
       and not SYNCHRONIZER_STAGE.search(inst.getName())}
if not apb:
    failures.append("APB registers: none found under u_apb")
check("APB access registers", apb)

for line in failures:
    print(line)
print("RESET CONE FAIL" if failures else "RESET CONE PASS")
sys.exit(1 if failures else 0)
