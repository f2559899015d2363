import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'scripts'))
from gate_netlist import Connectivity, read_liberty, read_netlist, reconnect

netlist_path, liberty_list, register, output_path = sys.argv[1:5]
RESET_REGISTER = re.compile(r'(^|\.)rst_n(\$|$)')
CONE_DEPTH = 3

cells = read_liberty(Path(liberty_list).read_text().split())
module = next(iter(read_netlist(netlist_path).values()))
connectivity = Connectivity(module, cells)
flops = [name for name in module.instances if name == register or name.startswith(register + '$')]
if len(flops) != 1:
    sys.exit(f'{register} matches {flops}')
flop = module.instances[flops[0]]

# every gate input in the flop's input cone that a reset synchronizer drives is tied to its released value
ties = []
level = [flop.pins['D'][0]]
for depth in range(CONE_DEPTH):
    following = []
    for net in level:
        source, _ = connectivity.trace(net)
        if source[0] != 'instance':
            continue
        gate = module.instances[source[1]]
        cell = cells[gate.cell]
        if cell.state:
            continue
        for pin in cell.inputs():
            input_net = gate.pins[pin][0]
            origin, inversions = connectivity.trace(input_net)
            if origin[0] == 'instance' and RESET_REGISTER.search(origin[1]):
                reset = module.instances[origin[1]]
                reset_cell = cells[reset.cell]
                released = reset_cell.output_value(origin[2], {name: name == 'D' for name in reset_cell.inputs()})
                ties.append((gate.name, pin, int(released) ^ (inversions & 1), origin[1]))
            else:
                following.append(input_net)
    level = following
if not ties:
    sys.exit(f'no reset found within {CONE_DEPTH} gates of {flop.name}')

text = Path(netlist_path).read_text()
for gate, pin, value, reset in ties:
    text, old_net = reconnect(text, gate, pin, f"1'b{value}")
    print(f'{gate}/{pin} ({old_net}, from {reset}) tied to {value}, so {flop.name} is no longer reset')
Path(output_path).write_text(text)
