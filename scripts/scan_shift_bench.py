import argparse
import csv
import re
import sys
from pathlib import Path

from gate_netlist import Connectivity, read_liberty, read_netlist

SHIFT_PERIOD_NS = 10
COMPARED_CYCLES = 512


def read_setup(path):
    text = Path(path).read_text()
    count = int(re.search(r'^set chain_count (\d+)', text, re.M)[1])
    first_port = int(re.search(r'^set chain_first_port (\d+)', text, re.M)[1])
    blocks = re.search(r'^set hardened_blocks \{([^}]*)\}', text, re.M)[1].split()
    return count, first_port, blocks


def read_chains(path):
    chains = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter='\t'):
            chains.setdefault(int(row['chain']), []).append(row)
    for rows in chains.values():
        rows.sort(key=lambda row: int(row['position']))
    return chains


def describe(source):
    if source[0] == 'instance':
        return f'{source[1]}/{source[2]}'
    return f'{source[0]} {source[1]}'


report_renamed = []


def trace_chain(number, rows, module, cells, connectivity, first_port, report):
    misses = []
    last = rows[-1]
    match = re.fullmatch(r'scan_out\[(\d+)\]', last['domain'])
    if not match:
        misses.append(f'MISS chain {number} has no scan_out row')
        return None, misses
    port = int(match[1])
    if port != first_port + number:
        misses.append(f'MISS chain {number} ends on scan_out[{port}], planned scan_out[{first_port + number}]')

    expected = ('port', f'scan_in[{port}]')
    length = 0
    inverted = 0
    latches = 0
    link_inversions = 0
    for row in rows[:-1]:
        name = row['instance'].replace('\\', '')
        instance = module.instances.get(name)
        # the finish stage renames a register that shares its name with an output bit to NAME_q
        if instance is None and re.sub(r'\[\d+\]$', '', name) in module.directions:
            instance = module.instances.get(name + '_q')
            if instance is not None:
                report_renamed.append(f'chain {number} position {row["position"]}: {name} is {name}_q')
                name = name + '_q'
        if instance is None:
            misses.append(f'MISS chain {number} position {row["position"]}: {name} is not in the netlist')
            continue
        cell = cells.get(instance.cell)
        if cell is None or cell.state is None:
            misses.append(f'MISS chain {number} position {row["position"]}: {name} is a {instance.cell}, '
                          'not a flop or latch')
            continue
        scan_pin = 'SI' if 'SI' in cell.pins else 'D'
        output = cell.outputs()[0]
        source, inversions = connectivity.trace(instance.pins.get(scan_pin, ['<open>'])[0])
        if source != expected:
            misses.append(f'MISS chain {number} position {row["position"]}: {name}/{scan_pin} is driven by '
                          f'{describe(source)}, not by {describe(expected)}')
        link_inversions += inversions

        # the element's own polarity from scan input to output, with scan enabled
        values = {pin: False for pin in cell.inputs()}
        values['SE'] = True
        outputs = []
        for bit in (False, True):
            values[scan_pin] = bit
            outputs.append(cell.output_value(output, values))
        if outputs[0] == outputs[1]:
            misses.append(f'MISS chain {number}: {name}/{output} does not follow {scan_pin} in shift')
        inverted ^= int(outputs[0])
        if cell.state['kind'] == 'ff':
            length += 1
        else:
            latches += 1
        expected = ('instance', name, output)

    source, inversions = connectivity.trace(f'scan_out[{port}]')
    if source != expected:
        misses.append(f'MISS chain {number}: scan_out[{port}] is driven by {describe(source)}, '
                      f'not by {describe(expected)}')
    link_inversions += inversions
    inverted ^= link_inversions & 1
    report.append(f'chain {number}\tscan_in[{port}]\tscan_out[{port}]\t{length}\t{latches}\t'
                  f'{link_inversions}\t{inverted}')
    return (port, length, inverted), misses


def port_declaration(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        return f'[{msb}:{lsb}] {port}'
    return port


def write_blackboxes(path, modules, names):
    lines = []
    for name in names:
        module = modules.get(name)
        if module is None:
            raise SystemExit(f'no netlist for the hardened block {name}')
        lines.append(f'module {name} ({", ".join(module.ports)});')
        for port in module.ports:
            lines.append(f'  {module.directions[port]} {port_declaration(module, port)};')
        for port in module.ports:
            if module.directions[port] == 'output':
                lines.append(f"  assign {port} = '0;")
        lines.append('endmodule')
        lines.append('')
    Path(path).write_text('\n'.join(lines))


def connection(module, port, clocks):
    direction = module.directions[port]
    if port in clocks:
        return 'shift_clock'
    if port in ('scan_in', 'scan_out'):
        return port
    if direction == 'output':
        return ''
    if port in ('test_mode', 'scan_en') or port.endswith('rst_n'):
        return "'1"
    return "'0"


def write_bench(path, module, chains, clocks):
    cycles = max(length for _, length, _ in chains) + COMPARED_CYCLES
    connections = ',\n'.join(f'    .{port}({connection(module, port, clocks)})' for port in module.ports)

    def table(values):
        return "'{" + ', '.join(str(value) for value in values) + '}'

    text = f"""module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int SCAN_PORT [CHAINS] = {table(port for port, _, _ in chains)};
  localparam int LENGTH [CHAINS] = {table(length for _, length, _ in chains)};
  localparam bit INVERTED [CHAINS] = {table(inverted for _, _, inverted in chains)};

  logic shift_clock = 1'b0;
  logic {port_declaration(module, 'scan_in')} = '0;
  wire {port_declaration(module, 'scan_out')};

  {module.name} dut (
{connections}
  );

  always #{SHIFT_PERIOD_NS / 2} shift_clock = ~shift_clock;

  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] lfsr = 32'h1D87_2B41;
  int failures = 0;

  // scan_in changes and scan_out is sampled 1 ns after each falling edge
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[SCAN_PORT[chain]] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            mismatches[chain]++;
          end
        end
        lfsr = {{1'b0, lfsr[31:1]}} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        sent[chain][cycle] = lfsr[0];
        scan_in[SCAN_PORT[chain]] = lfsr[0];
      end
      @(negedge shift_clock);
      #1;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d scan_in[%0d] scan_out[%0d] length %0d inverted %0d compared %0d mismatches %0d",
               chain, SCAN_PORT[chain], SCAN_PORT[chain], LENGTH[chain], INVERTED[chain], compared[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--setup', required=True)
    parser.add_argument('--liberty-list', required=True)
    parser.add_argument('--block-netlist', action='append', default=[])
    parser.add_argument('--clock', action='append', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = read_liberty(Path(args.liberty_list).read_text().split())
    chain_count, first_port, blocks = read_setup(args.setup)
    modules = read_netlist(args.netlist)
    if len(modules) != 1:
        raise SystemExit(f'{args.netlist} holds {len(modules)} modules, expected one')
    module = next(iter(modules.values()))
    for port in ['scan_in', 'scan_out', 'scan_en', 'test_mode'] + args.clock:
        if port not in module.directions:
            raise SystemExit(f'{module.name} has no port {port}')
    modelled = {name for name, cell in cells.items() if all('function' in cell.pins[pin] for pin in cell.outputs())}
    own_models = sorted({instance.cell for instance in module.instances.values()} - modelled - set(blocks))
    connectivity = Connectivity(module, cells)

    chains = read_chains(args.chains)
    report = ['chain\tscan in\tscan out\tflops\tlatches\tinverters on links\tinverted']
    misses = []
    if sorted(chains) != list(range(chain_count)):
        misses.append(f'MISS chains {sorted(chains)} in {args.chains}, planned {chain_count}')
    expectations = []
    for number in sorted(chains):
        expectation, problems = trace_chain(number, chains[number], module, cells, connectivity, first_port, report)
        misses += problems
        if expectation:
            expectations.append(expectation)
    if not expectations:
        raise SystemExit('no chain to simulate')

    block_modules = {}
    for path in args.block_netlist:
        block_modules.update(read_netlist(path))
    write_blackboxes(out / 'blocks.v', block_modules, blocks)
    write_bench(out / 'scan_shift_tb.sv', module, expectations, args.clock)

    report.append(f'cells without a Liberty function: {" ".join(own_models)}')
    report.append(f'registers renamed at finish: {len(report_renamed)}')
    report += report_renamed
    report += misses
    if misses:
        report.append(f'CHAIN TRACE FAIL: {len(misses)} problems')
    else:
        report.append(f'CHAIN TRACE PASS: {len(expectations)} chains')
    (out / 'chains.rpt').write_text('\n'.join(report) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    sys.exit(main())
