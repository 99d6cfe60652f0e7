"""Register banks of the flattened RTL, and a load counter for each.

A bank is the flops of one clock and one enable. Synthesis finds most
enables, but not those of a write at a computed index, so the queue entries,
the elastic buffer's words and the channel configurations get their enables
here from the RTL's own signals.

    load_monitor.py DESIGN_JSON NETLIST COUNTED_NETLIST BANK_LIST
"""
import collections
import json
import re
import sys

design_json, netlist_in, netlist_out, bank_list = sys.argv[1:5]
module = json.load(open(design_json))['modules']['balaton_evr']

# A name for every bit: a register's own hierarchical name before an alias
names = {}
for name, net in module['netnames'].items():
    rank = (net['hide_name'], -name.count('.'))
    for index, bit in enumerate(net['bits']):
        if isinstance(bit, int):
            known = names.get(bit)
            if known is None or rank < known[2]:
                names[bit] = (name, index + net.get('offset', 0), rank)


# Clocks by their shortest name, which is the domain's net at the top
short = {}
for name, net in module['netnames'].items():
    if not net['hide_name']:
        for bit in net['bits']:
            if isinstance(bit, int) and (bit not in short or name.count('.') < short[bit].count('.')):
                short[bit] = name
DOMAINS = {'evt_clock': 'clk_evt', 'rx_clock': 'clk_rx', 'ring_clock': 'clk_ring'}


def domain(bit):
    return DOMAINS.get(short[bit], short[bit])


def ref(bit):
    name, index, _ = names[bit]
    width = len(module['netnames'][name]['bits'])
    return f'\\{name} ' if width == 1 else f'\\{name} [{index}]'


# Flops by clock and enable
groups = collections.defaultdict(list)
flop_count = 0
for cell in module['cells'].values():
    kind = cell['type']
    if not kind.startswith('$') or 'dff' not in kind:
        continue
    clock = cell['connections']['CLK'][0]
    enable = cell['connections'].get('EN', ['1'])[0]
    polarity = int(str(cell['parameters'].get('EN_POLARITY', '1')), 2) if 'EN' in cell['connections'] else 1
    groups[(clock, enable, polarity)].extend(cell['connections']['Q'])
    flop_count += len(cell['connections']['Q'])
if flop_count == 0:
    sys.exit('load_monitor: no flops in the design')

# Banks written at a computed index: wire, flops per bank, enable
indexed = {}
for queue, width in (('fired', 44), ('cut', 31)):
    prefix = f'u_orderer.u_{queue}_queue.'
    pointer = f'\\{prefix}write_ptr_q '
    for entry in range(128):
        lane, row = entry % 16, entry // 16
        indexed[f'{prefix}entry[{entry}]'] = (
            prefix + 'entry', width,
            f"\\{prefix}lane_write [{lane}] & ((({pointer} + {{3'd0, 4'd{lane} - {pointer}[3:0]}}) >> 4) == 7'd{row})")
for word in range(16):
    indexed[f'u_ebuf.storage_q[{word}]'] = (
        'u_ebuf.storage_q', 20, f"\\u_ebuf.wr_valid  & (\\u_ebuf.wr_count_q [3:0] == 4'd{word})")
for slice_index in range(9):
    prefix = f'gen_slice[{slice_index}].u_slice.'
    for channel in range(8):
        indexed[f'{prefix}channel_config[{channel}]'] = (
            prefix + 'channel_config', 22, f"\\{prefix}cfg_write  & (\\{prefix}cfg_channel  == 3'd{channel})")
indexed_bits = set()
for wire, _, _ in indexed.values():
    if wire not in module['netnames']:
        sys.exit(f'load_monitor: no wire {wire} in the design')
    indexed_bits.update(module['netnames'][wire]['bits'])

clock_refs = {domain(clock): ref(clock) for clock, _, _ in groups}
banks = []
for (clock, enable, polarity), bits in groups.items():
    kept = [names[bit][0] for bit in bits if bit not in indexed_bits]
    if len(kept) < 8:
        continue
    expression = "1'b1" if enable == '1' else ('' if polarity else '~') + ref(enable)
    wires = collections.Counter(kept)
    banks.append((domain(clock), expression, len(kept), ' '.join(f'{w}:{n}' for w, n in wires.most_common())))
clock_of_bit = {bit: domain(clock) for (clock, _, _), bits in groups.items() for bit in bits}
for name, (wire, width, expression) in indexed.items():
    clock = clock_of_bit[module['netnames'][wire]['bits'][0]]
    banks.append((clock, expression, width, f'{name}:{width}'))

# Counters at the end of the netlist's top module, counting while no reset is asserted
count = len(banks)
lines = ['', '  // Load counters', f'  integer bank_loads [{count}];', f'  integer bank_cycles [{count}];',
         '  initial begin', f'    for (int i = 0; i < {count}; i++) begin',
         '      bank_loads[i] = 0;', '      bank_cycles[i] = 0;', '    end', '  end']
for index, (clock, expression, _, _) in enumerate(banks):
    lines.append(f'  always @(posedge {clock_refs[clock]}) if (evt_rst_n & rx_rst_n & ring_rst_n) begin')
    lines.append(f'    bank_cycles[{index}] = bank_cycles[{index}] + 1;')
    lines.append(f'    if ({expression}) bank_loads[{index}] = bank_loads[{index}] + 1;')
    lines.append('  end')
lines += ['  final begin', '    automatic integer file = $fopen("bank_loads.txt", "w");',
          f'    for (int i = 0; i < {count}; i++) $fdisplay(file, "%0d %0d %0d", i, bank_cycles[i], bank_loads[i]);',
          '    $fclose(file);', '  end']

text = open(netlist_in).read()
start = text.index('module balaton_evr(')
end = text.index('endmodule', start)
open(netlist_out, 'w').write(text[:end] + '\n'.join(lines) + '\n' + text[end:])
with open(bank_list, 'w') as out:
    out.write(f'# {flop_count} flops\n')
    for index, (clock, _, flops, wires) in enumerate(banks):
        out.write(f'{index}\t{clock}\t{flops}\t{wires}\n')
print(f'load_monitor: {count} banks of 8 or more flops, {sum(b[2] for b in banks)} of {flop_count} flops')
