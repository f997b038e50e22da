#!/usr/bin/env python3
# Register list for the four-state check

import json
import re
import sys

# Datapath registers, qualified by a valid bit or read only under a state,
# which need no reset. Every other register counts as control.
DATA = re.compile(
    r'^(word|word_data|samples?_\d|held|last_tail|numerator_\d|denominator_\d|quotient_\d|remainder_\d'
    r'|amplitude_\d|high_\d|low_\d|weight_\d|index_\d|margin_\d|bit_\d|phase_\d|count_\d|slips_\d'
    r'|grid|multiple_\w+|base_\d|edge_point_\d|error_\d|lead_\d|half_\d|error_sum_\d|crossings_\d'
    r'|reciprocal_\d|mean_\d|correction_\d|crossing_\d|dec_bits|dec_count|dec_phase|dec_slip'
    r'|perr_value|stat_data|cfg_data|lane_cfg_data|lane_cfg_addr|cfg_addr|lane_stat_addr|stat_addr'
    r'|capture_entry|cap_data|skid_data|reply_hold_data|reply_tags|reply_values|pin_word'
    r'|group_minimum|error|product|partial_high|partial_low|sum|r_phase_block|r_bits_position'
    r'|r_slip_position|r_start_position|write_data|write_address|status_address|read_address'
    r'|read_physical|read_slot|read_lane|slip_count|x_slip|w_slip|eye_margin|s_started|s_slipped)$')

SIMPLE = re.compile(r'^[A-Za-z_][A-Za-z0-9_]*$')


def escape(name):
    return name if SIMPLE.match(name) else '\\' + name + ' '


def registers(design, module, path, found):
    body = design['modules'][module]
    nets = [(name, net['bits']) for name, net in body['netnames'].items() if not net['hide_name']]

    # name every flop output by the smallest named net that holds it
    for instance, cell in body['cells'].items():
        kind = cell['type']
        if kind.startswith('$') and 'dff' in kind:
            q_bits = set(cell['connections']['Q'])
            holders = [(len(bits), name) for name, bits in nets if q_bits <= set(bits)]
            if holders:
                width, name = min(holders)
                found[tuple(path + [name])] = width
            else:
                found[tuple(path + ['?'])] = found.get(tuple(path + ['?']), 0) + len(q_bits)
        elif kind.startswith('ICG'):
            found[tuple(path + [instance, 'enable_latched'])] = 1
            found[tuple(path + [instance, 'GCLK'])] = 1
        elif kind in design['modules'] and not design['modules'][kind].get('attributes', {}).get('blackbox'):
            registers(design, kind, path + [instance], found)


def unpacked_arrays(sources):
    arrays = set()
    for path in sources:
        module = path.rsplit('/', 1)[-1].split('.')[0]
        for match in re.finditer(r'^\s*logic\b[^;(]*?\b(\w+)\s*\[[^;]*;', open(path).read(), re.M):
            arrays.add((module, match.group(1)))
    return arrays


def module_of(design, top, path):
    module = top
    for instance in path:
        module = design['modules'][module]['cells'][instance]['type']
    return module.split('$')[0]


def main():
    design = json.load(open(sys.argv[1]))
    top = sys.argv[2]
    found = {}
    registers(design, top, [], found)

    # An unpacked array can't be reduced in one expression, so it is listed
    # and left out of the checks.
    arrays = unpacked_arrays(sys.argv[5:])
    skipped = []
    for key in list(found):
        module = module_of(design, top, key[:-1])
        if (module, key[-1]) in arrays:
            skipped.append('.'.join(key))
            del found[key]

    # write the check task and a readable list
    control = []
    data = []
    unnamed = 0
    for key, width in sorted(found.items()):
        if key[-1] == '?':
            unnamed += width
            continue
        base = re.sub(r'\[.*$', '', key[-1])
        (data if DATA.match(base) else control).append((key, width))
    with open(sys.argv[3], 'w') as out:
        for group, entries in (('control', control), ('data', data)):
            out.write(f'task automatic check_{group}(inout int unknown, input bit show);\n')
            for key, width in entries:
                reference = 'dut.' + '.'.join(escape(part) for part in key)
                label = '.'.join(key)
                out.write(f'  if ((^{reference}) === 1\'bx) begin\n')
                out.write(f'    unknown++;\n')
                out.write(f'    if (show) $display("  unknown %s = %b", "{label}", {reference});\n')
                out.write(f'  end\n')
            out.write('endtask\n\n')
    with open(sys.argv[4], 'w') as out:
        for group, entries in (('control', control), ('data', data)):
            for key, width in entries:
                out.write(f'{group} {width} {".".join(key)}\n')
    for name in skipped:
        print(f'registers: {name} is an unpacked array, not checked')
    print(f'registers: {len(control)} control ({sum(w for _, w in control)} bits), '
          f'{len(data)} data ({sum(w for _, w in data)} bits), {unnamed} unnamed flop bits not checked')


if __name__ == '__main__':
    main()
