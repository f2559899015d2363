import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'scripts'))
from gate_netlist import pin_connection, reconnect

netlist_path, chain_path, output_path = sys.argv[1:4]
chain = int(sys.argv[4]) if len(sys.argv) > 4 else 3

with open(chain_path) as file:
    rows = [row for row in csv.DictReader(file, delimiter='\t') if int(row['chain']) == chain]
rows.sort(key=lambda row: int(row['position']))
text = Path(netlist_path).read_text()

# a flop in the middle of the chain takes its scan input from the flop two places up, so one flop drops out
middle = len(rows) // 2
while not all(row['cell'].startswith('SDFH') for row in rows[middle - 2:middle + 1]):
    middle += 1
source, skipped, target = [row['instance'].replace('\\', '') for row in rows[middle - 2:middle + 1]]
start, end = pin_connection(text, source, 'QN')
text, old_net = reconnect(text, target, 'SI', text[start:end])

Path(output_path).write_text(text)
print(f'chain {chain} position {rows[middle]["position"]}: {target}/SI moved from {old_net} to the output of '
      f'{source}, so {skipped} leaves the chain')
