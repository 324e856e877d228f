"""Netlists, kit models and simulator runs shared by the project's own sign-off scripts."""

import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
LEVELS = ("chofu_dep", "dep_partition")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAMS = ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")


class Missing(Exception):
    pass


class Tally:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        print(("PASS  " if condition else "FAIL  ") + message, flush=True)
        if condition:
            self.passed += 1
        else:
            self.failed += 1
        return condition

    def finish(self):
        if self.passed + self.failed == 0:
            self.check(False, f"{self.name}: nothing was checked")
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        sys.exit(1 if self.failed else 0)


def guarded(main):
    """Run a script's main; an unexpected error is a failure with a FAIL line, never a silent exit."""
    try:
        main()
    except Exception as error:
        print(f"FAIL  {os.path.basename(sys.argv[0])} stopped: {type(error).__name__}: {error}", flush=True)
        raise


def setting(name, default):
    return os.environ.get(name) or default


# The two levels may come from different flow variants, for example the partition's ECO under a later top.
def variant(level):
    flow_variant = setting("FLOW_VARIANT", "base")
    return setting("TOP_VARIANT" if level == "chofu_dep" else "PARTITION_VARIANT", flow_variant)


def results(level):
    return os.path.join(ROOT, "build", "flow", "results", "ihp-sg13g2", level, variant(level))


def final_netlist(level):
    """The level's final netlist: 6_final.v where the flow wrote one, else its 6_final.odb."""
    written = os.path.join(results(level), "6_final.v")
    return written if os.path.isfile(written) else os.path.join(results(level), "6_final.odb")


def work_folder(name):
    scratch = setting("SIGNOFF_SCRIPTS_WORK", os.path.join(ROOT, "build", "signoff_scripts"))
    folder = os.path.join(os.path.abspath(scratch), name)
    os.makedirs(folder, exist_ok=True)
    return folder


def run(command, log, timeout, cwd=None):
    """Run a tool with its output in a log; a missing tool, a crash or a time-out raises Missing."""
    if shutil.which(command[0]) is None:
        raise Missing(f"{command[0]} is not on PATH")
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise Missing(f"{command[0]} timed out after {timeout} s (log {log})")
    if done.returncode != 0:
        raise Missing(f"{command[0]} exited with {done.returncode} (log {log})")
    return open(log).read()


# NETLISTS
def rtl_files(level):
    design = json.load(open(os.path.join(ROOT, "designs", f"{level}.json")))
    return [os.path.join(ROOT, name) for name in design["files"]]


def liberty_files():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
    files = [os.path.join(platform, "sg13g2_stdcell_typ_1p20V_25C.lib")]
    files += [os.path.join(KIT, "sg13g2_sram", "lib", f"{name}_typ_1p20V_25C.lib") for name in SRAMS]
    return files


def rtl_netlist(level, work):
    """The level's RTL as Yosys elaborates it (read_slang, proc), so that Icarus can read it."""
    for path in rtl_files(level) + liberty_files():
        if not os.path.isfile(path):
            raise Missing(f"{path} not found")
    output = os.path.join(work, f"rtl_{level}.v")
    script = os.path.join(work, f"rtl_{level}.ys")
    with open(script, "w") as handle:
        for path in liberty_files():
            handle.write(f"read_liberty -lib {path}\n")
        handle.write(f"read_slang --top {level} {' '.join(rtl_files(level))}\n")
        handle.write(f"hierarchy -top {level}\nproc\nopt_clean\n")
        # Icarus has no model of Yosys's bitwise mux and compare cells.
        handle.write("techmap -map +/techmap.v t:$bwmux t:$bweqx t:$bmux t:$demux\n")
        handle.write(f"write_verilog -noattr {output}\n")
    run(["yosys", "-q", "-s", script], os.path.join(work, f"rtl_{level}.log"), 600)
    return output


def odb_netlist(level, odb, work):
    output = os.path.join(work, f"{level}_{os.path.splitext(os.path.basename(odb))[0]}.v")
    script = os.path.join(work, f"write_{level}.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\nwrite_verilog {{{output}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(work, f"write_{level}.log"), 600)
    return output


def netlist(level, source, work):
    """A Verilog file for one level from a netlist, a database or the word 'rtl'."""
    if source == "rtl":
        path = rtl_netlist(level, work)
        print(f"read  {level}: RTL of designs/{level}.json, elaborated by Yosys into {path}")
        return path
    if not os.path.isfile(source):
        raise Missing(f"{level}: {source} not found")
    if source.endswith(".odb"):
        path = odb_netlist(level, source, work)
        print(f"read  {level}: {source}, written as {path}")
        return path
    print(f"read  {level}: {source}")
    return source


def level_arguments(parser, levels=LEVELS):
    for level in levels:
        parser.add_argument(f"--{level.replace('_', '-')}", dest=level, default=final_netlist(level),
                            help=f"netlist (.v), database (.odb) or 'rtl' for {level} (default: its final netlist)")


# KIT MODELS
def write_changed(path, text):
    """Write a generated file only when its text changes, so that its date stays for the builds that read it."""
    if not os.path.isfile(path) or open(path).read() != text:
        open(path, "w").write(text)


def kit_models(work, stuck_cells=False):
    """The kit's cell and SRAM models, with delays where zero-delay simulation races.

    Flop and latch outputs get 0.1 ns and SRAM read data 0.2 ns, because a register behind more clock
    buffers than its driver would otherwise take the new value in the same edge. The copies stay in build/.
    """
    cells = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    primitives = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
    core = os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    wrappers = [os.path.join(KIT, "sg13g2_sram", "verilog", f"{name}.v") for name in SRAMS]
    for path in [cells, primitives, core] + wrappers:
        if not os.path.isfile(path):
            raise Missing(f"kit model {path} not found")
    models = os.path.join(work, "models")
    os.makedirs(models, exist_ok=True)

    text, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #0.1 (\2, ", open(cells).read(), flags=re.M)
    if count == 0:
        raise Missing(f"no flop output found to delay in {cells}")
    delayed_cells = os.path.join(models, "sg13g2_stdcell_delayed.v")
    write_changed(delayed_cells, text)

    text = open(core).read()
    text, count = re.subn(r"assign\s+A_DOUT\s*=\s*dr_r\s*;", "assign #0.2 A_DOUT = dr_r;", text)
    if count != 1:
        raise Missing(f"the read data assignment of {core} was not found")
    if stuck_cells:
        text = text.replace("endmodule", STUCK_CELL + "endmodule")
    delayed_core = os.path.join(models, "sram_core_delayed.v")
    write_changed(delayed_core, "`timescale 1ns/10ps\n" + text)
    print(f"read  kit models {cells}, {primitives}, {', '.join(wrappers)} and {core} "
          f"(copies with output delays in {models})")
    return [delayed_cells, primitives] + wrappers + [delayed_core]


# A cell of one SRAM copy stuck at a value: the copy is the one whose hierarchical name holds every part of
# +stuck_sram (parts split by '/'), the cell is word +stuck_address, bit +stuck_bit.
STUCK_CELL = r"""
  string stuck_parts;
  integer stuck_address = -1;
  integer stuck_bit = 0;
  integer stuck_value = 1;
  reg stuck_here = 1'b0;

  function automatic integer holds(input string text, input string part);
    integer index;
    holds = 0;
    for (index = 0; index + part.len() <= text.len(); index = index + 1)
      if (text.substr(index, index + part.len() - 1) == part) holds = 1;
  endfunction

  initial begin : stuck_setup
    string name;
    string part;
    integer index;
    name = $sformatf("%m");
    if ($value$plusargs("stuck_sram=%s", stuck_parts)) begin
      void'($value$plusargs("stuck_address=%d", stuck_address));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      stuck_here = 1'b1;
      part = "";
      for (index = 0; index <= stuck_parts.len(); index = index + 1) begin
        if (index == stuck_parts.len() || stuck_parts[index] == "/") begin
          if (!holds(name, part)) stuck_here = 1'b0;
          part = "";
        end else begin
          part = {part, stuck_parts.substr(index, index)};
        end
      end
      if (stuck_here) $display("FAULT stuck-at-%0d cell at word %0d bit %0d of %s", stuck_value, stuck_address,
                               stuck_bit, name);
    end
  end

  always @(negedge CLK_MUX)
    if (stuck_here) memory[stuck_address][stuck_bit] = stuck_value;
"""


def compile_and_run(work, name, sources, top, defines, plusargs, timeout):
    """Compile with Icarus and run; returns the simulation's output."""
    image = os.path.join(work, f"{name}.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", top] + [f"-D{define}" for define in defines] + sources
    text = run(command, os.path.join(work, f"{name}.compile.log"), 1800)
    errors = [line for line in text.splitlines() if "error" in line.lower()]
    if errors:
        raise Missing(f"iverilog: {errors[0]}")
    return run(["vvp", "-n", image] + plusargs, os.path.join(work, f"{name}.log"), 7200)
