import itertools
import os
import re
import subprocess
import time

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

CELL = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\s", re.M)
MODULE = re.compile(r"^module\s+([A-Za-z0-9]+)_ASAP7_75t_R\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
PRIMITIVE = re.compile(r"^`ifdef\s+_udp_def_\w+.*?^`endif", re.M | re.S)
STATEMENT = re.compile(r"^\s*(\w+)\s*\(([^;]*)\);", re.M)
GATES = {"and", "or", "not", "buf"}

# largest cone that is folded into one table
TABLE_INPUTS = 7


class GateError(Exception):
    pass


def stdcell_dir():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise GateError("FLOW_HOME is not set, the kit's cell models cannot be found")
    path = os.path.join(home, "platforms", "asap7", "verilog", "stdcell")
    if not os.path.isdir(path):
        raise GateError(f"no cell models at {path}")
    return path


def cells_used(netlists):
    used = set()
    for path in netlists:
        with open(path) as handle:
            used.update(CELL.findall(handle.read()))
    return used


class Cell:
    """The function section of one kit model, with its timing section left out."""

    def __init__(self, base, ports, body):
        self.base = base
        self.ports = [port.strip() for port in ports.split(",")]
        self.outputs = self.declared(body, "output")
        self.inputs = self.declared(body, "input")
        self.regs = self.declared(body, "reg")
        function = body.split("// Timing")[0]

        # the timing checks drive the delayed_ copies, which are not simulated
        function = function.replace("delayed_", "")
        self.gates = []
        for kind, terminals in STATEMENT.findall(function):
            if kind in ("output", "input", "wire", "reg"):
                continue
            self.gates.append((kind, [terminal.strip() for terminal in terminals.split(",")]))

    @staticmethod
    def declared(body, keyword):
        names = []
        for line in re.findall(rf"^\s*{keyword}\s+([^;]*);", body, re.M):
            names += [name.strip() for name in line.split(",")]
        return names

    def drivers(self):
        return {terminals[0]: (kind, terminals[1:]) for kind, terminals in self.gates}

    def cone(self, net, drivers):
        """Gates and inputs behind a net, or None when a state element is in the way."""
        if net in self.inputs or net in ("1'b0", "1'b1"):
            return set(), {net} - {"1'b0", "1'b1"}
        kind, sources = drivers[net]
        if kind not in GATES:
            return None
        gates, support = {net}, set()
        for source in sources:
            found = self.cone(source, drivers)
            if found is None:
                return None
            gates |= found[0]
            support |= found[1]
        return gates, support

    def evaluate(self, net, values, drivers):
        if net in values:
            return values[net]
        if net in ("1'b0", "1'b1"):
            return net[-1]
        kind, sources = drivers[net]
        levels = [self.evaluate(source, values, drivers) for source in sources]
        if kind in ("buf", "not"):
            result = levels[0]
            if kind == "not" and result != "x":
                result = "1" if result == "0" else "0"
        elif kind == "and":
            result = "0" if "0" in levels else ("1" if all(level == "1" for level in levels) else "x")
        else:
            result = "1" if "1" in levels else ("0" if all(level == "0" for level in levels) else "x")
        values[net] = result
        return result

    def tables(self):
        """Fold each multi-gate cone that feeds an output or a state element into a combinational table."""
        drivers = self.drivers()
        targets = [net for net in self.outputs if net in drivers]
        for kind, terminals in self.gates:
            if kind not in GATES:
                targets += [net for net in terminals[1:] if net in drivers and net not in targets]
        folded = []
        for net in targets:
            found = self.cone(net, drivers)
            if found is None or len(found[0]) < 2 or not found[1] or len(found[1]) > TABLE_INPUTS:
                continue
            support = [name for name in self.inputs if name in found[1]]
            rows = []
            for levels in itertools.product("01x", repeat=len(support)):
                result = self.evaluate(net, dict(zip(support, levels)), drivers)
                if result != "x":
                    rows.append(" ".join(levels) + " : " + result + ";")
            folded.append((net, support, rows))
        return folded

    def write(self, vt, output_delay):
        """Model text with folded cones, and the tables it uses."""
        folded = self.tables()
        drivers = self.drivers()
        table_nets = {net for net, _, _ in folded}
        kept = []
        needed = set(self.outputs)
        for kind, terminals in self.gates:
            if kind not in GATES:
                kept.append((kind, terminals))
                needed.update(terminals[1:])
        changed = True
        while changed:
            changed = False
            for net in sorted(needed):
                if net in drivers and net not in table_nets and drivers[net][0] in GATES:
                    if not any(terminals[0] == net for _, terminals in kept):
                        kept.append((drivers[net][0], [net] + drivers[net][1]))
                        needed.update(drivers[net][1])
                        changed = True

        name = f"{self.base}_ASAP7_75t_{vt}"
        internal = sorted({net for _, terminals in kept for net in terminals} | table_nets)
        internal = [net for net in internal if net not in self.ports and net not in self.regs and "'" not in net]
        lines = [f"module {name} ({', '.join(self.ports)});"]
        if self.outputs:
            lines.append(f"  output {', '.join(self.outputs)};")
        if self.inputs:
            lines.append(f"  input {', '.join(self.inputs)};")
        if self.regs:
            lines.append(f"  reg {', '.join(self.regs)};")
        if internal:
            lines.append(f"  wire {', '.join(internal)};")
        for index, (net, support, _) in enumerate(folded):
            lines.append(f"  {self.table_name(net)} u_table{index} ({net}, {', '.join(support)});")
        for kind, terminals in kept:
            delay = ""
            if output_delay and kind == "buf" and terminals[0] in self.outputs:
                delay = " #(0.01)"
            lines.append(f"  {kind}{delay} ({', '.join(terminals)});")
        lines.append("endmodule")
        tables = []
        for net, support, rows in folded:
            tables.append("\n".join(
                [f"primitive {self.table_name(net)} (out, {', '.join(support)});", "  output out;",
                 f"  input {', '.join(support)};", "  table"] + [f"    {row}" for row in rows]
                + ["  endtable", "endprimitive"]))
        return "\n".join(lines), tables

    def table_name(self, net):
        return f"table_{self.base}_{net}"


def read_kit():
    source = stdcell_dir()
    cells = {}
    primitives = []
    notice = None
    for name in KIT_FILES:
        path = os.path.join(source, name)
        if not os.path.isfile(path):
            raise GateError(f"missing cell model file {path}")
        with open(path) as handle:
            text = handle.read()
        if notice is None:
            notice = text[: text.index("`timescale")]
        for match in MODULE.finditer(text):
            cells[match.group(1)] = (Cell(match.group(1), match.group(2), match.group(3)), match.group(0))
        primitives.extend(match.group(0) for match in PRIMITIVE.finditer(text))
    return cells, primitives, notice


def write_models(netlists, out_dir, timeout=600):
    """Write the cells of the netlists into out_dir/cells.v, checked against the kit's own gates."""
    cells, primitives, notice = read_kit()
    used = cells_used(netlists)
    missing = sorted(f"{base}_ASAP7_75t_{vt}" for base, vt in used if base not in cells)
    if missing:
        raise GateError("no kit model for " + " ".join(missing))

    # Flop outputs get 10 ps. The models have zero delay, so a flop behind a deeper branch of the clock tree
    # would otherwise see its neighbour's new output on the same edge.
    models, tables, bases = [], {}, sorted({base for base, _ in used})
    for base, vt in sorted(used):
        cell = cells[base][0]
        flop = bool(re.match(r"(DFF|SDF|DHL|DLL)", base))
        text, cell_tables = cell.write(vt, flop)
        if flop and "#(0.01)" not in text:
            raise GateError(f"cannot find the output of {base} in its model")
        models.append("`celldefine\n" + text + "\n`endcelldefine")
        for table in cell_tables:
            tables[table.split()[1]] = table

    path = os.path.join(out_dir, "cells.v")
    with open(path, "w") as out:
        out.write(notice)
        out.write("// cells of the RVT models, renamed to each threshold voltage, with their timing sections left\n"
                  "// out and each gate cone folded into a table of the same three-valued function\n\n")
        out.write("`timescale 1ns/10ps\n\n")
        out.write("\n\n".join(primitives + list(tables.values()) + models) + "\n")
    check_tables(cells, bases, out_dir, timeout)
    return path, len(used)


def check_tables(cells, bases, out_dir, timeout):
    """Compare every folded table with the kit's gates over all input levels, z included."""
    lines = ["`timescale 1ns/10ps", "module table_check;", "  integer errors = 0;", "  integer rows = 0;",
             "  function level(input integer code);",
             "    level = code % 4 == 0 ? 1'b0 : code % 4 == 1 ? 1'b1 : code % 4 == 2 ? 1'bx : 1'bz;",
             "  endfunction"]
    sources = []
    for base in bases:
        cell, original = cells[base]
        drivers = cell.drivers()
        for net, support, _ in cell.tables():
            gates = cell.cone(net, drivers)[0]
            name = cell.table_name(net)
            body = [f"module cone_{name} (out, {', '.join(support)});", "  output out;",
                    f"  input {', '.join(support)};"]
            wires = sorted({source for gate in gates for source in drivers[gate][1]} | gates)
            wires = [wire for wire in wires if wire not in support and wire != net and "'" not in wire]
            if wires:
                body.append(f"  wire {', '.join(wires)};")
            for gate in sorted(gates):
                kind, inputs = drivers[gate]
                body.append(f"  {kind} ({'out' if gate == net else gate}, "
                            f"{', '.join('out' if item == net else item for item in inputs)});")
            body.append("endmodule")
            sources.append("\n".join(body))
            width = len(support)
            index = len(lines)
            lines += [f"  reg [{width - 1}:0] in_{index};", f"  wire ref_{index}, got_{index};",
                      f"  cone_{name} u_ref_{index} (ref_{index}, {', '.join(f'in_{index}[{bit}]' for bit in range(width))});",
                      f"  {name} u_got_{index} (got_{index}, {', '.join(f'in_{index}[{bit}]' for bit in range(width))});",
                      "  initial begin : sweep_" + str(index),
                      "    integer code, position;",
                      f"    for (code = 0; code < {4 ** width}; code = code + 1) begin",
                      f"      for (position = 0; position < {width}; position = position + 1)",
                      f"        in_{index}[position] = level(code >> (2 * position));",
                      "      #1;",
                      f"      rows = rows + 1;",
                      f"      if (ref_{index} !== got_{index}) begin",
                      f"        errors = errors + 1;",
                      f"        $display(\"MISMATCH {name} %b: kit %b, table %b\", in_{index}, ref_{index}, got_{index});",
                      "      end",
                      "    end",
                      "  end"]
    lines += ["  initial begin", "    #100000;", '    $display("CHECKED %0d rows, %0d mismatches", rows, errors);',
              "    $finish;", "  end", "endmodule"]
    path = os.path.join(out_dir, "table_check.v")
    with open(path, "w") as out:
        out.write("\n\n".join(sources + ["\n".join(lines)]) + "\n")
    image = os.path.join(out_dir, "table_check.vvp")
    log = os.path.join(out_dir, "table_check.log")
    run(["iverilog", "-g2012", "-s", "table_check", "-o", image, path, os.path.join(out_dir, "cells.v")], log, timeout)
    run(["vvp", "-n", image], log, timeout)
    with open(log) as handle:
        text = handle.read()
    result = re.search(r"CHECKED (\d+) rows, (\d+) mismatches", text)
    if not result or int(result.group(2)) != 0 or int(result.group(1)) == 0:
        raise GateError(f"the folded cell tables differ from the kit's gates, see {log}")


def sram_models(root):
    paths = [os.path.join(root, "tb", "models", name) for name in ("fakeram_256x64.v", "fakeram_256x128.v")]
    for path in paths:
        if not os.path.isfile(path):
            raise GateError(f"missing SRAM model {path}")
    return paths


def require(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise GateError(f"missing input {path}")


def run(command, log_path, timeout, cwd=None):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise GateError(f"{command[0]} timed out after {timeout} s, see {log_path}")
        except OSError as error:
            raise GateError(f"cannot run {command[0]}: {error}")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        raise GateError(f"{command[0]} exited with {result.returncode}, see {log_path}")
    return seconds


def compile_and_run(top, sources, out_dir, plusargs, timeout):
    image = os.path.join(out_dir, f"{top}.vvp")
    compile_log = os.path.join(out_dir, "compile.log")
    build = run(["iverilog", "-g2012", "-s", top, "-o", image] + sources, compile_log, timeout)
    with open(compile_log) as handle:
        errors = [line for line in handle if re.search(r"\berror\b", line, re.I)]
    if errors:
        raise GateError(f"iverilog reported errors, see {compile_log}")
    sim_log = os.path.join(out_dir, "sim.log")
    simulate = run(["vvp", "-n", image] + plusargs, sim_log, timeout, cwd=out_dir)
    return build, simulate, sim_log
