import gzip
import re
import sys

output, sources = sys.argv[1], sys.argv[2:]


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def groups(text, kind):
    """(argument, body) of each group of this kind in text, found by brace matching."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        found.append((match.group(1).strip().strip('"'), text[match.end():position - 1]))
    return found


def outer(body):
    """The body with its nested groups removed, so that only its own attributes remain."""
    while True:
        stripped = re.sub(r"\{[^{}]*\}", "", body)
        if stripped == body:
            return body
        body = stripped


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", outer(body))
    return match.group(1).strip() if match else None


# Liberty's operators in Verilog, with the state variables renamed apart from the pins
def expression(function, states):
    if re.search(r"'|[\w)]\s+[\w(!]", function):
        raise ValueError(f"unsupported Liberty function: {function}")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    for state in states:
        text = re.sub(rf"\b{state}\b", f"_{state}", text)
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def model(name, body):
    pins = []
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((pin, direction, attribute(pin_body, "function")))
    # Only outputs are traced. The timer carries each driver's activity to its loads, and a trace
    # of every input would triple the simulator's code. Verilator keeps tracing off across the
    # end of a module, so each module turns it on again.
    pins.sort(key=lambda pin: pin[1] != "output")
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});", "  /* verilator tracing_on */"]
    lines += [f"  {direction} {pin};" for pin, direction, _ in pins if direction == "output"]
    lines.append("  /* verilator tracing_off */")
    lines += [f"  {direction} {pin};" for pin, direction, _ in pins if direction == "input"]

    if attribute(body, "clock_gating_integrated_cell"):
        # Yosys and this reader take no statetable, so the gate's latch is written out.
        lines += ["  reg _enable;",
                  "  always_latch",
                  "    if (!CLK)",
                  "      _enable = ENA | SE;",
                  "  assign GCLK = CLK & _enable;",
                  "endmodule"]
        return lines

    states = []
    for kind in ("ff", "latch"):
        for variables, state_body in groups(body, kind):
            state, inverse = [variable.strip() for variable in variables.split(",")]
            states += [state, inverse]
            lines += [f"  reg _{state};", f"  wire _{inverse} = ~_{state};"]
            if kind == "latch":
                enable = expression(attribute(state_body, "enable"), states)
                data = expression(attribute(state_body, "data_in"), states)
                lines += ["  always_latch", f"    if ({enable})", f"      _{state} = {data};"]
                continue
            clock = expression(attribute(state_body, "clocked_on"), states)
            data = expression(attribute(state_body, "next_state"), states)
            clear, preset = attribute(state_body, "clear"), attribute(state_body, "preset")
            events = ["posedge _clock"]
            lines.append(f"  wire _clock = {clock};")
            if clear:
                lines.append(f"  wire _clear = {expression(clear, states)};")
                events.append("posedge _clear")
            if preset:
                lines.append(f"  wire _preset = {expression(preset, states)};")
                events.append("posedge _preset")
            lines.append(f"  always @({' or '.join(events)})")
            branch = "if"
            if clear:
                lines.append(f"    {branch} (_clear) _{state} <= 1'b0;")
                branch = "else if"
            if preset:
                lines.append(f"    {branch} (_preset) _{state} <= 1'b1;")
                branch = "else"
            lines.append(f"    {'else ' if clear or preset else ''}_{state} <= {data};")
    for pin, direction, function in pins:
        if direction == "output" and function:
            lines.append(f"  assign {pin} = {expression(function, states)};")
    lines.append("endmodule")
    return lines


written = set()
text = []
for source in sources:
    content = read(source)
    if source.endswith(".lef"):
        # taps, fill and decap have no Liberty view and no signal pins
        for name in re.findall(r"^MACRO\s+((?:TAPCELL|FILLER|DECAP)\w*)", content, re.M):
            if name not in written:
                written.add(name)
                text += [f"module {name} ();", "endmodule"]
        continue
    for name, body in groups(content, "cell"):
        if name not in written:
            written.add(name)
            text += model(name, body)

with open(output, "w") as file:
    file.write("\n".join(text) + "\n")
