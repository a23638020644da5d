"""Write the netlist probes of the power-cycle testbench: heap outputs, heap state and always-on flops."""

import argparse
import random
import re
import sys

FLOP = re.compile(r"^(DFFHQN|SDFH)x\d+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^(fakeram|fakeregfile)_(\d+)x(\d+)$")

# Macro pins that must be known, each under the condition in which the macro uses them
MACRO_PINS = {
    "fakeram": [("1'b1", ["ce_in"]), ("ce_in", ["addr_in", "we_in"]), ("ce_in & we_in", ["wd_in"])],
    "fakeregfile": [("1'b1", ["ren_in", "wen_in"]), ("ren_in", ["raddr_in"]),
                    ("wen_in", ["waddr_in", "wmask_in", "wdata_in & wmask_in"])],
}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def strip_comments(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_word(text, position):
    if text[position] == "\\":
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[position + 1:end], end
    match = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*").match(text, position)
    if not match:
        return None, position
    return match.group(0), match.end()


def split_connections(body):
    pins = {}
    position = 0
    while True:
        position = body.find(".", position)
        if position < 0:
            return pins
        name, position = read_word(body, position + 1)
        start = body.index("(", position)
        depth = 0
        end = start
        while True:
            character = body[end]
            if character == "\\":
                while not body[end].isspace():
                    end += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[name] = body[start + 1:end].strip()
        position = end + 1


def parse_netlist(path):
    text = strip_comments(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        outputs = []
        instances = []
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            kind, position = read_word(statement, 0)
            if kind == "output":
                declaration = re.match(r"output\s+(?:wire\s+)?(\[[^\]]*\])?\s*(.*)", statement, flags=re.S)
                for port in declaration.group(2).split(","):
                    outputs.append((port.strip().lstrip("\\"), declaration.group(1)))
                continue
            if kind is None or kind in KEYWORDS:
                continue
            rest = statement[position:].lstrip()
            instance, position = read_word(rest, 0)
            if instance is None:
                continue
            connections = rest[position:].strip()
            if not connections.startswith("("):
                continue
            instances.append((kind, instance, split_connections(connections[1:-1])))
        modules[name] = (outputs, instances)
    return modules


def model_outputs(paths):
    outputs = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b(.*?)(?=[;)]|\binput\b|\boutput\b|\binout\b)",
                                           match.group(2), flags=re.S):
                for name in re.sub(r"\[[^\]]*\]|\b(logic|reg|wire)\b", " ", declaration.group(1)).split(","):
                    if name.strip():
                        names.add(name.strip())
            outputs[match.group(1)] = names
    return outputs


def walk(modules, module, path, leaves):
    for kind, instance, pins in modules[module][1]:
        if kind in modules:
            walk(modules, kind, path + [instance], leaves)
        else:
            leaves.append((kind, path + [instance], pins))


def reference(path):
    return ".".join(["dut"] + [identifier(name) for name in path])


def label(text):
    return text.replace("\\", "\\\\").replace('"', '\\"')


def net_names(expression):
    names = []
    for part in re.split(r"[{},]", expression):
        part = part.strip()
        if not part or re.fullmatch(r"\d+'[bhd][0-9a-fA-FxzXZ_]+", part):
            continue
        names.append(part)
    return names


def net_reference(net):
    if net.startswith("\\"):
        return "dut." + identifier(net[1:])
    return "dut." + net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    modules = parse_netlist(arguments.netlist)
    if "tws" not in modules:
        sys.exit("no module tws in " + arguments.netlist)
    leaves = []
    walk(modules, "tws", [], leaves)

    # Heap membership by instance path, in hierarchical and in flat netlists
    def in_heap(path):
        return path[0] == "u_heap" or path[0].startswith("u_heap/")

    heap_module = None
    for kind, instance, pins in modules["tws"][1]:
        if instance == "u_heap" and kind in modules:
            heap_module = kind

    outputs = model_outputs(arguments.models)
    missing = sorted({kind for kind, path, pins in leaves if kind not in outputs})
    if missing:
        sys.exit("no simulation model for " + " ".join(missing))

    heap_forces = []
    output_bits = 0
    if heap_module:
        for port, width in modules[heap_module][0]:
            bits = 1
            if width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                bits = abs(high - low) + 1
            output_bits += bits
            heap_forces.append((f"dut.u_heap.{identifier(port)}", bits))
    else:
        # Flat netlist: a heap output is a net that a heap cell drives and a cell outside the heap reads
        drivers = {}
        outside_loads = set()
        for kind, path, pins in leaves:
            for pin, expression in pins.items():
                for net in net_names(expression):
                    if pin in outputs[kind]:
                        drivers[net] = in_heap(path)
                    elif not in_heap(path):
                        outside_loads.add(net)
        top_outputs = {port for port, width in modules["tws"][0]}
        for net, from_heap in sorted(drivers.items()):
            if from_heap and (net in outside_loads or net in top_outputs):
                heap_forces.append((net_reference(net), 1))
                output_bits += 1
    if not heap_forces:
        sys.exit("no heap outputs found")

    heap_flops = []
    heap_gates = []
    heap_macros = []
    always_on_flops = []
    always_on_macros = []
    for kind, path, pins in leaves:
        if MACRO.match(kind):
            (heap_macros if in_heap(path) else always_on_macros).append((kind, path))
        elif CLOCK_GATE.match(kind) and in_heap(path):
            heap_gates.append(path)
        elif FLOP.match(kind):
            (heap_flops if in_heap(path) else always_on_flops).append(path)
        elif kind.startswith(("DFF", "SDF", "DHL", "DLL")):
            sys.exit("unexpected storage cell " + kind)

    lines = [
        f"localparam integer HEAP_OUTPUT_BITS = {output_bits};",
        f"localparam integer HEAP_FLOPS = {len(heap_flops)};",
        f"localparam integer HEAP_MACROS = {len(heap_macros)};",
        f"localparam integer ALWAYS_ON_FLOPS = {len(always_on_flops)};",
        f"localparam integer ALWAYS_ON_MACROS = {len(always_on_macros)};",
        "",
        "task heap_outputs_unknown;",
        "  begin",
    ]
    lines += [f"    force {name} = {{{bits}{{1'bx}}}};" for name, bits in heap_forces]
    lines += ["  end", "endtask", "", "task heap_outputs_check_unknown;", "  begin"]
    for name, bits in heap_forces:
        lines.append(f"    if ({name} !== {{{bits}{{1'bx}}}}) heap_not_unknown(\"{label(name)}\");")
    lines += ["  end", "endtask", "", "task heap_outputs_release;", "  begin"]
    lines += [f"    release {name};" for name, bits in heap_forces]
    lines += ["  end", "endtask", ""]

    # Supply off: every heap flop loads an unknown value through its open clock gate, and every macro word
    # is unknown. Supply on: each takes a fixed arbitrary value instead, as silicon does at power-up.
    lines += ["task heap_supply_off;", "  integer word;", "  begin"]
    lines += [f"    force {reference(path)}.int_fwire_d = 1'bx;" for path in heap_flops]
    lines += [f"    force {reference(path)}.int_fwire_test = 1'b1;" for path in heap_gates]
    for kind, path in heap_macros:
        words = int(MACRO.match(kind).group(2))
        lines.append(f"    for (word = 0; word < {words}; word = word + 1) {reference(path)}.mem[word] = 64'bx;")
        lines += [f"    {reference(path)}.{pin} = 64'bx;" for pin in sorted(outputs[kind])]
    lines += ["  end", "endtask", "", "task heap_state_check_unknown;", "  begin"]
    for path in heap_flops:
        lines.append(f"    if ({reference(path)}.QN !== 1'bx) heap_not_unknown(\"{label('/'.join(path))}\");")
    lines += ["  end", "endtask", "", "task heap_supply_on;", "  begin"]
    generator = random.Random(1)
    lines += [f"    force {reference(path)}.int_fwire_d = 1'b{generator.randrange(2)};" for path in heap_flops]
    lines += ["  end", "endtask", ""]

    # Macro words are filled once the flops that drive the read addresses are known again
    lines += ["task heap_supply_settled;", "  integer word;", "  begin"]
    lines += [f"    release {reference(path)}.int_fwire_d;" for path in heap_flops]
    lines += [f"    release {reference(path)}.int_fwire_test;" for path in heap_gates]
    for kind, path in heap_macros:
        words = int(MACRO.match(kind).group(2))
        lines.append(f"    for (word = 0; word < {words}; word = word + 1) "
                     f"{reference(path)}.mem[word] = {{$random, $random}};")
        lines += [f"    {reference(path)}.{pin} = {{$random, $random}};" for pin in sorted(outputs[kind])]
    lines += ["  end", "endtask", ""]

    # Always-on macros start from known contents, as silicon does
    lines += ["task always_on_macros_fill;", "  integer word;", "  begin"]
    for kind, path in always_on_macros:
        words = int(MACRO.match(kind).group(2))
        lines.append(f"    for (word = 0; word < {words}; word = word + 1) "
                     f"{reference(path)}.mem[word] = {{$random, $random}};")
    lines += ["  end", "endtask", ""]

    # Always-on flops that no reset or traffic has loaded get a known value, as in silicon
    lines += ["task always_on_flops_settle;", "  begin"]
    for index, path in enumerate(always_on_flops):
        name = reference(path)
        lines.append(f"    if ({name}.QN === 1'bx) begin force {name}.int_fwire_d = 1'b{index % 2}; "
                     f"flop_settled(\"{label('/'.join(path))}\"); end")
    lines += ["  end", "endtask", "", "task always_on_flops_release;", "  begin"]
    lines += [f"    release {reference(path)}.int_fwire_d;" for path in always_on_flops]
    for kind, path in always_on_macros:
        for pin in sorted(outputs[kind]):
            lines.append(f"    if ((^{reference(path)}.{pin}) === 1'bx) {reference(path)}.{pin} = {{$random, $random}};")
    lines += ["  end", "endtask", ""]

    # Always-on flops in groups, named only when their group holds an unknown bit, then the macro pins
    lines += ["task always_on_state_check;", "  begin"]
    group_size = 256
    for first in range(0, len(always_on_flops), group_size):
        group = always_on_flops[first:first + group_size]
        names = [f"{reference(path)}.QN" for path in group]
        lines.append("    if ((^{" + ", ".join(names) + "}) === 1'bx) begin")
        for path, name in zip(group, names):
            lines.append(f"      if ({name} === 1'bx || {name} === 1'bz) state_unknown(\"{label('/'.join(path))}\");")
        lines.append("    end")
    for kind, path in always_on_macros:
        for condition, pins in MACRO_PINS[MACRO.match(kind).group(1)]:
            scoped = re.sub(r"(\w+_in)", lambda pin: f"{reference(path)}.{pin.group(1)}", condition)
            for pin in pins:
                value = re.sub(r"(\w+_in)", lambda pin: f"{reference(path)}.{pin.group(1)}", pin)
                test = f"(^({value})) === 1'bx"
                if condition != "1'b1":
                    test = f"({scoped}) !== 1'b0 && {test}"
                lines.append(f"    if ({test}) state_unknown(\"{label('/'.join(path) + ' ' + pin)}\");")
    lines += ["  end", "endtask", ""]

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"{len(always_on_flops)} always-on flops, {len(heap_flops)} heap flops, {len(heap_gates)} heap clock gates, "
          f"{len(heap_macros)} heap macros, {output_bits} heap output bits")


if __name__ == "__main__":
    main()
