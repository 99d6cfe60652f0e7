"""Load rates of the register banks as a reStructuredText table.

    load_table.py BANK_LIST BANK_LOADS [INSTANCES_TSV]

INSTANCES_TSV is sign-off's power of each instance, which gives the power
of each unit beside its banks.
"""
import collections
import re
import sys

UNITS = {'gen_slice': 'Slice', 'gen_chan': 'Trigger channel', 'u_orderer': 'Orderer',
         'u_regfile': 'Register file', 'u_timebase': 'Timebase', 'u_ebuf': 'Elastic buffer',
         'u_decoder': 'Stream decoder', 'u_ring': 'Ring node', 'u_log_lo': 'Shot log',
         'u_log_hi': 'Shot log', 'u_clkctl_evt': 'Clock controllers', 'u_clkctl_rx': 'Clock controllers',
         'u_clkmux_ring': 'Clock controllers', 'u_interlock': 'Interlock gate'}


def unit_of(name):
    first = re.sub(r'\[[^]]*\]$', '', name.split('.')[0].split('/')[0])
    return UNITS.get(first, 'Top level')


# The flattened netlist may name a register after a port that it drives;
# these are the registers' own names in the RTL
REGISTERS = {
    'u_log_lo.p0_wdata': 'u_orderer.log_wdata_q',
    'u_log_lo.p1_rdata': 'u_log_lo.p1_rdata, u_log_hi.p1_rdata',
    'u_log_hi.p1_addr': 'u_regfile.log_rd_addr',
    'u_regfile.req_wdata': 'u_ring.req_wdata',
    'u_regfile.req_addr': 'u_ring.req_addr',
    'u_regfile.csr_word': 'u_regfile.event_count, u_timebase.shot_number_q, u_timebase.ts_start_q',
    'u_orderer.u_cut_queue.in_shared': 'u_orderer.window_count_q',
    'u_orderer.log_count': 'u_orderer.log_count_q',
    'u_orderer.busy_cycles': 'u_orderer.busy_q',
    'gen_slice[*].u_slice.cfg_wdata': 'u_regfile.cfg_wdata',
    'gen_slice[*].u_slice.u_sram.p1_addr': 'gen_slice[*].u_slice.read_index',
    'gen_slice[*].u_slice.fire_mask': 'gen_slice[*].u_slice.fire_mask, fire_vernier',
    'u_ebuf.rd_data': 'u_ebuf.rd_word_q',
    'u_ring.out_data': 'u_ring.out_data, stage_data',
}

# Banks that release 1.2 gates, by register name
GATED = [r'^u_orderer\.u_(fired|cut)_queue\.entry', r'^u_orderer\.(log_wdata_q|window_count_q|log_count_q|busy_q)',
         r'^u_decoder\.crc_q', r'^u_ring\.(command|read_data|req_addr|req_wdata)']


def decision(unit, kind, mean, highest):
    if any(re.search(pattern, kind) for pattern in GATED):
        return 'gated'
    if unit == 'Clock controllers':
        return 'no: makes the clock'
    if highest >= 0.5:
        return 'no: loads in every cycle' if mean > 0.9999 else 'no: rate of one half or more'
    if kind.startswith('u_ebuf.storage_q'):
        return 'no: read as a memory'
    return 'no: under the H-tree (R28)'


bank_list, bank_loads = sys.argv[1:3]
lines = [line.rstrip('\n') for line in open(bank_list)]
total_flops = int(lines[0].split()[1])
banks = [line.split('\t') for line in lines[1:]]
counts = {}
for line in open(bank_loads):
    index, cycles, loads = (int(field) for field in line.split())
    counts[index] = (cycles, loads)
if len(counts) != len(banks):
    sys.exit(f'load_table: {len(counts)} counts for {len(banks)} banks')

kinds = collections.defaultdict(list)
for index, clock, flops, wires in banks:
    cycles, loads = counts[int(index)]
    if cycles == 0:
        sys.exit(f'load_table: bank {index} ({wires}) saw no clock edge')
    first = wires.split()[0].rsplit(':', 1)[0]
    kind = re.sub(r'\[\d+\]', '[*]', first)
    kind = REGISTERS.get(kind, kind)
    kinds[(unit_of(kind), kind, clock)].append((int(flops), loads / cycles))

power = collections.Counter()
if len(sys.argv) > 3:
    for line in list(open(sys.argv[3]))[1:]:
        fields = line.rstrip('\n').split('\t')
        power[unit_of(fields[0])] += float(fields[5]) * 1000

print('.. list-table::')
print('   :header-rows: 1\n')
print('   * - Unit\n     - Bank\n     - Clock\n     - Banks\n     - Flops each\n     - Load rate, mean\n     - Load rate, highest\n     - Gated')
rows = sorted(kinds.items(), key=lambda item: (item[0][0], -sum(f for f, _ in item[1])))
for (unit, kind, clock), items in rows:
    sizes = sorted(set(f for f, _ in items))
    size = str(sizes[0]) if len(sizes) == 1 else f'{sizes[0]} to {sizes[-1]}'
    rates = [rate for _, rate in items]
    print(f'   * - {unit}\n     - ``{kind}``\n     - {clock}\n     - {len(items)}\n'
          f'     - {size}\n     - {sum(rates) / len(rates):.5f}\n     - {max(rates):.5f}\n'
          f'     - {decision(unit, kind, sum(rates) / len(rates), max(rates))}')
print()
in_banks = sum(int(flops) for _, _, flops, _ in banks)
print(f'{len(banks)} banks hold {in_banks} of the {total_flops} flops.')
if power:
    print('\n.. list-table::')
    print('   :header-rows: 1\n')
    print('   * - Unit\n     - Power (mW)')
    for unit, value in sorted(power.items(), key=lambda item: -item[1]):
        print(f'   * - {unit}\n     - {value:.1f}')
