#!/usr/bin/env python3
"""Compared unit of the low-power build's proof: netlist cuts and the miter against release 1.1."""

import json
import re
import sys

CLOCK_GATE = 'ICGx2_ASAP7_75t_L'
FLOPS = ('$dff', '$dffe')
ONE = '00000000000000000000000000000001'
LANES = 8


def fail(message):
    sys.exit('unit: ' + message)


def public(name):
    return not name.startswith('$')


# Netlist cut

class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module['cells']
        self.ports = module['ports']
        self.names = module['netnames']
        bits = [bit for net in self.names.values() for bit in net['bits'] if isinstance(bit, int)]
        self.next_bit = max(bits) + 1
        self.next_cell = 0

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def add_gate(self, kind, a, b):
        y = self.new_bit()
        self.next_cell += 1
        self.cells['$unit_%s_%d' % (kind, self.next_cell)] = {
            'hide_name': 1,
            'type': '$' + kind,
            'parameters': {'A_SIGNED': '0', 'B_SIGNED': '0', 'A_WIDTH': ONE, 'B_WIDTH': ONE, 'Y_WIDTH': ONE},
            'attributes': {},
            'port_directions': {'A': 'input', 'B': 'input', 'Y': 'output'},
            'connections': {'A': [a], 'B': [b], 'Y': [y]},
        }
        return y

    def readers(self, bit):
        found = []
        for name, cell in self.cells.items():
            for pin, bits in cell['connections'].items():
                if cell['port_directions'].get(pin) != 'output' and bit in bits:
                    found.append((name, pin))
        for name, port in self.ports.items():
            if port['direction'] == 'output' and bit in port['bits']:
                found.append(('port', name))
        return found


def cut_clock_gates(netlist, clock):
    # Each flop behind a clock gate is clocked by the core clock with the gate's enable, which
    # its latch holds over the rising edge. A gate on another clock or a gated clock read by
    # anything but a flop's clock pin stops the cut.
    gates = {}
    for name, cell in list(netlist.cells.items()):
        if cell['type'] != CLOCK_GATE:
            continue
        pins = cell['connections']
        if pins['CLK'] != [clock]:
            fail('clock gate %s is not on the core clock' % name)
        gates[pins['GCLK'][0]] = (pins['ENA'][0], pins['SE'][0])
        del netlist.cells[name]

    for gated in gates:
        for reader, pin in netlist.readers(gated):
            if reader == 'port' or netlist.cells[reader]['type'] not in FLOPS or pin != 'CLK':
                fail('gated clock read by %s.%s' % (reader, pin))

    moved = 0
    for name, cell in list(netlist.cells.items()):
        if cell['type'] not in FLOPS:
            if cell['type'].startswith('$') and re.search(r'ff|latch|mem', cell['type']):
                fail('%s is a %s, which the proof does not take' % (name, cell['type']))
            continue
        if int(cell['parameters']['CLK_POLARITY'], 2) != 1:
            fail('%s takes the falling edge' % name)
        pins = cell['connections']
        if pins['CLK'] == [clock]:
            continue
        if pins['CLK'][0] not in gates:
            fail('%s is on a clock that is no gate of the core clock' % name)
        enable, test = gates[pins['CLK'][0]]
        gate_enable = netlist.add_gate('or', enable, test)
        if cell['type'] == '$dffe':
            own = pins['EN'][0]
            if int(cell['parameters']['EN_POLARITY'], 2) != 1:
                own = netlist.add_gate('xor', own, '1')
            gate_enable = netlist.add_gate('and', own, gate_enable)
        cell['type'] = '$dffe'
        cell['parameters']['EN_POLARITY'] = ONE
        cell['port_directions']['EN'] = 'input'
        pins['EN'] = [gate_enable]
        pins['CLK'] = [clock]
        moved += 1
    return len(gates), moved


def cut_boxes(netlist, box_types):
    # A box's outputs become inputs of the unit and its inputs outputs, named by instance and pin,
    # so that both builds read the same box values and are compared at every box pin.
    boxes = 0
    for name, cell in list(netlist.cells.items()):
        if cell['type'] not in box_types:
            if not cell['type'].startswith('$'):
                fail('cell %s of type %s is neither logic nor a box' % (name, cell['type']))
            continue
        for pin, bits in cell['connections'].items():
            direction = cell['port_directions'][pin]
            if direction == 'output':
                if not all(isinstance(bit, int) for bit in bits):
                    fail('box output %s.%s drives a constant' % (name, pin))
                netlist.ports['box:%s.%s' % (name, pin)] = {'direction': 'input', 'bits': bits}
            elif direction == 'input':
                netlist.ports['boxin:%s.%s' % (name, pin)] = {'direction': 'output', 'bits': bits}
            else:
                fail('box pin %s.%s is %s' % (name, pin, direction))
        del netlist.cells[name]
        boxes += 1
    return boxes


def expose_registers(netlist):
    # Every register leaves the unit as reg:NAME, by the deepest of the public names that match
    # its bits exactly, or bit by bit where none does.
    exact = {}
    for name, net in netlist.names.items():
        if public(name):
            exact.setdefault(tuple(net['bits']), []).append(name)
    owners = {}
    for name, net in netlist.names.items():
        if public(name):
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, int):
                    owners.setdefault(bit, []).append('%s[%d]' % (name, index))

    count = 0
    aliases = {}
    for name, cell in sorted(netlist.cells.items()):
        if cell['type'] not in FLOPS:
            continue
        q = cell['connections']['Q']
        names = sorted(exact.get(tuple(q), []), key=lambda n: (-n.count('.'), n))
        if names:
            netlist.ports['reg:' + names[0]] = {'direction': 'output', 'bits': q}
            for alias in names:
                aliases[alias] = names[0]
        else:
            for bit in q:
                bit_names = sorted(owners.get(bit, []), key=lambda n: (-n.count('.'), n))
                label = bit_names[0] if bit_names else '~%s[%d]' % (name, bit)
                netlist.ports['reg:' + label] = {'direction': 'output', 'bits': [bit]}
        count += len(q)
    return count, aliases


def cut(source, target, top, new_top, box_patterns):
    design = json.load(open(source))
    if top not in design['modules']:
        fail('%s has no module %s' % (source, top))
    box_types = set()
    for name, module in design['modules'].items():
        if name != top and any(re.fullmatch(pattern, name) for pattern in box_patterns):
            box_types.add(name)
    module = design['modules'][top]
    for name in list(module['cells']):
        if module['cells'][name]['type'] == '$scopeinfo':
            del module['cells'][name]
    netlist = Netlist(module)
    clock = module['ports']['clk']['bits'][0]
    gates, moved = cut_clock_gates(netlist, clock)
    boxes = cut_boxes(netlist, box_types)
    registers, aliases = expose_registers(netlist)
    json.dump({'creator': design.get('creator', ''), 'modules': {new_top: module}}, open(target, 'w'))
    json.dump(aliases, open(target + '.names', 'w'), indent=0, sort_keys=True)
    print('%s: %d clock gates into enables of %d flops, %d boxes cut, %d register bits'
          % (new_top, gates, moved, boxes, registers))


# Miter

def escaped(name):
    return '\\' + name + ' '


class Invariant:
    """A condition on the registers of both builds, in Verilog over g(NAME) for release 1.1 and
    l(NAME) for the build, which stands in for plain equality of the registers it covers.

    An invariant with a case is proved twice in the induction step: once where the case held in
    the cycle before, with the equalities of hints given as separate facts, and once where it
    did not. The solver merges the two builds' multipliers only on such facts."""

    def __init__(self, group, text, covers=(), case=None, hints=()):
        self.group = group
        self.text = text
        self.covers = list(covers)
        self.case = case
        self.hints = list(hints)


def equal(names):
    return ' && '.join('l(%s) == g(%s)' % (name, name) for name in names)


def implies(condition, text):
    return '(!(%s) || (%s))' % (condition, text)


def relation(gold_registers):
    invariants = []
    for lane in range(LANES):
        at = 'g_lane[%d].u_lane.' % lane

        def valid(stage):
            return 'g(u_input.g_stage[%d].valid)' % stage

        # The live bit of a pixel travels with its dose. The data registers of stages 4 to 6 agree
        # while it is set, and release 1.1 holds a zero dose while it is clear.
        invariants.append(Invariant('lane_relation', implies(valid(3), 'l({a}live3) == (g({a}dose3) != 0)'.format(a=at))))
        stage4 = [at + n for n in ('dose4', 'dx4', 'dy4')]
        invariants.append(Invariant(
            'lane_relation', implies(valid(4), '(l({a}live4) == (g({a}dose4) != 0)) && (!l({a}live4) || ({e}))'.format(a=at, e=equal(stage4))),
            stage4))
        stage5 = [at + n for n in ('dose5', 'w0', 'w1', 'w2', 'w3', 'dxi5', 'dyi5')]
        invariants.append(Invariant(
            'lane_relation', implies(valid(5), '(l({a}live5) == (g({a}dose5) != 0)) && (!l({a}live5) || ({e}))'.format(a=at, e=equal(stage5))),
            stage5))
        stage6 = [at + n for n in ('share0', 'share1', 'share2', 'share3', 'dxi6', 'dyi6')]
        zero6 = ' && '.join('g(%sshare%d) == 0' % (at, n) for n in range(4))
        invariants.append(Invariant(
            'lane_relation', implies(valid(6), 'l({a}live6) ? ({e}) : ({z})'.format(a=at, e=equal(stage6), z=zero6)),
            stage6,
            case=['started', valid(5), 'l(%slive5)' % at],
            hints=['l(%s) == g(%s)' % (name, name) for name in stage5]))

        # Stage 7 agrees for a valid beat, and the offsets only where the lane has a share.
        invariants.append(Invariant(
            'lane_relation', implies(valid(7), 'l({a}l7_share) == g({a}l7_share) && l({a}l7_drop_n) == g({a}l7_drop_n) && '
                    '(g({a}l7_share) == 0 || (l({a}l7_dxi) == g({a}l7_dxi) && l({a}l7_dyi) == g({a}l7_dyi)))'.format(a=at)),
            [at + n for n in ('l7_share', 'l7_drop_n', 'l7_dxi', 'l7_dyi')]))

    # A share group of the merge loads only on a request, and its request bit keeps it out of
    # the sums. The routing of a lane agrees where either group has a request.
    for lane in range(LANES):
        share = 'u_merge.g_share8[%d].' % lane
        terms = []
        for group in 'ab':
            first = 'u_merge.s8_%s0[%d]' % (group, lane)
            second = 'u_merge.s8_%s1[%d]' % (group, lane)
            request = 'l(%srequested_%s)' % (share, group)
            terms.append('(%s == (g(%s) != 0 || g(%s) != 0))' % (request, first, second))
            terms.append(implies(request, 'l(%sshare_%s0) == g(%s) && l(%sshare_%s1) == g(%s)'
                                 % (share, group, first, share, group, second)))
        routing = ['u_merge.s8_%s[%d]' % (n, lane) for n in ('column', 'pass_a', 'pass_b')]
        terms.append(implies('l(%srequested_a) || l(%srequested_b)' % (share, share), equal(routing)))
        invariants.append(Invariant('merge_relation', implies('g(u_merge.s8_valid)', ' && '.join(terms)), routing))

    # The point sums of stage 9 agree for a valid beat.
    sums = sorted(n for n in gold_registers if re.fullmatch(r'u_merge\.g_sum9\[\d+\]\.g_(even|odd)\.sum_[ab]', n))
    if not sums:
        fail('release 1.1 has no stage-9 sums')
    invariants.append(Invariant('sums', implies('g(u_merge.s9_valid)', equal(sums)), sums))
    return invariants


class Check:
    def __init__(self, group, text, from_reset):
        self.group = group
        self.text = text
        self.from_reset = from_reset

    def guarded(self):
        return '(%s)' % self.text if self.from_reset else '(!started || (%s))' % self.text


def header(kind, inputs):
    lines = ['// Release 1.1 against the low-power build, %s; written by tests/formal/unit.py' % kind, 'module miter (']
    ports = ['  input %s%s' % ('[%d:0] ' % (w - 1) if w > 1 else '', escaped(n)) for n, w in sorted(inputs.items())]
    lines.append(',\n'.join(ports + ['  input probe_in']))
    lines.append(');')
    lines.append('')
    return lines


def instances(gold, build):
    lines = []
    for side, unit, module, instance in (('g', gold, 'gold_prm', 'gold'), ('l', build, 'build_prm', 'build')):
        connections = []
        for name, port in sorted(unit.items()):
            if port['direction'] == 'input':
                connections.append('    .%s(%s)' % (escaped(name), escaped(name)))
                continue
            width = len(port['bits'])
            label = side + '.' + (name[4:] if name.startswith('reg:') else name)
            lines.append('  wire %s%s;' % ('[%d:0] ' % (width - 1) if width > 1 else '', escaped(label)))
            connections.append('    .%s(%s)' % (escaped(name), escaped(label)))
        lines.append('  %s %s (\n%s\n  );' % (module, instance, ',\n'.join(connections)))
        lines.append('')
    return lines


def start(paired):
    # The first cycle is a core reset, from which both builds start with their paired registers
    # alike. Scan shift is out of scope: scan_en opens every clock gate, and the chains exist
    # only in the layout.
    lines = ["  reg started = 1'b0;",
             "  always @(posedge \\clk ) started <= 1'b1;",
             "  always @* assume (%s == 1'b0);" % escaped('scan_en'),
             '  always @* begin',
             '    if (!started) begin',
             '      assume (%s);' % escaped('box:u_core_reset.rst')]
    lines += ['      assume (%s == %s);' % (escaped('g.' + n), escaped('l.' + n)) for n in paired]
    lines += ['    end', '  end', '']
    return lines


def before(facts):
    # The step's hypothesis: each fact of the cycle before through a register and an assumption
    # of its own, so that the solver takes the equalities among them as given.
    lines = []
    for number, fact in enumerate(facts):
        lines.append("  reg before_%d = 1'b1;" % number)
        lines.append('  always @(posedge \\clk ) before_%d <= %s;' % (number, fact))
        lines.append('  always @* assume (before_%d);' % number)
    lines.append('')
    return lines


def reach():
    # A register loaded from an input of its own, so that asserting it clear fails exactly where
    # the step's assumptions can all hold.
    return [Check('reach', '!probe', True)]


def goals(checks):
    lines = []
    if any(check.text == '!probe' for check in checks):
        lines += ["  reg probe = 1'b0;", "  always @(posedge \\clk ) probe <= probe_in;"]
    lines += ['  always @* begin']
    lines += ['    assert (%s);' % check.text for check in checks if check.from_reset]
    lines.append('    if (started) begin')
    lines += ['      assert (%s);' % check.text for check in checks if not check.from_reset]
    lines += ['    end', '  end', '', 'endmodule']
    return lines


DIFFERENCE_CYCLES = 24


def stimulus(inputs, registers):
    """One fixed run for the search for a difference. Every register starts at zero, the core
    leaves reset after the first cycle, and a beat enters in every cycle with about half of its
    pixels at zero dose. The broadcast and the beam offsets come from a fixed sequence that
    lands some pixels within 2 pixels and clamps others, and the boxes never stall the pipeline.
    Nothing is left open, so the solver only evaluates the run."""
    state = 0x2545F491

    def draw(bits):
        nonlocal state
        state = (state * 6364136223846793005 + 1442695040888963407) % (1 << 64)
        return (state >> 17) % (1 << bits)

    def signed(limit):
        return draw(32) % (2 * limit) - limit

    def word(value, width):
        return "%d'h%x" % (width, value % (1 << width))

    lines = ["  reg [7:0] cycle = 8'd0;",
             "  always @(posedge \\clk ) cycle <= cycle + 8'd1;",
             '  always @* begin',
             '    if (!started) begin']
    lines += ["      assume (%s == 0);" % escaped(side + '.' + name) for side in 'gl' for name in sorted(registers[side])]
    lines.append('    end')
    steady = {'pix_valid': 1, 'box:u_map.map_block': 0, 'box:u_trace.avail_next': 1, 'box:u_retire.retire_row': 0,
              'box:u_retire.out_valid': 0, 'box:u_retire.row_done': 0}
    for name, width in sorted(inputs.items()):
        if name in ('clk', 'ring_clk', 'box:u_core_reset.rst', 'pix_dose', 'box:u_map.map_word') or name.startswith('box:u_trace.bc_'):
            continue
        lines.append('    assume (%s == %s);' % (escaped(name), word(steady.get(name, 0), width)))
    lines.append('    assume (%s == !started);' % escaped('box:u_core_reset.rst'))
    lines.append('    case (cycle)')
    for cycle in range(DIFFERENCE_CYCLES + 1):
        doses = 0
        for pixel in range(8):
            doses |= (0 if draw(1) else 1 + draw(8) % 255) << (8 * pixel)
        offsets = 0
        for half in range(16):
            offsets |= (signed(1 << 11) % (1 << 16)) << (16 * half)
        base = [signed(1 << 21) if draw(1) else signed(1 << 24) for _ in range(2)]
        delta = [signed(1 << 14) for _ in range(2)]
        values = [('pix_dose', word(doses, 64)), ('box:u_map.map_word', word(offsets, 256)),
                  ('box:u_trace.bc_base_x', word(base[0], 27)), ('box:u_trace.bc_base_y', word(base[1], 27)),
                  ('box:u_trace.bc_delta_x', word(delta[0], 17)), ('box:u_trace.bc_delta_y', word(delta[1], 17))]
        lines.append('      %s: begin' % ('default' if cycle == DIFFERENCE_CYCLES else "8'd%d" % cycle))
        lines += ['        assume (%s == %s);' % (escaped(name), value) for name, value in values]
        lines.append('      end')
    lines += ['    endcase', '  end', '']
    return lines


def miters(gold_path, build_path, folder):
    """Writes one miter for each part of the proof and prints their names. base checks the
    first cycles. Each step_GROUP proves one group of checks in the induction step, taking every
    check of the cycle before as given, and case_LANE proves the products of one lane where it
    loaded them. The reach parts must fail: they show that the assumptions of each kind of step
    can all hold. difference.sv, for the search for a difference, is written as well."""
    gold = json.load(open(gold_path))['modules']['gold_prm']['ports']
    build = json.load(open(build_path))['modules']['build_prm']['ports']

    def ports(unit, direction):
        return {n: len(p['bits']) for n, p in unit.items() if p['direction'] == direction and not n.startswith('reg:')}

    inputs = ports(gold, 'input')
    if inputs != ports(build, 'input'):
        fail('the inputs of the two units differ')
    outputs = ports(gold, 'output')
    if outputs != ports(build, 'output'):
        fail('the outputs and box pins of the two units differ')
    registers = {
        'g': {n[4:]: len(p['bits']) for n, p in gold.items() if n.startswith('reg:')},
        'l': {n[4:]: len(p['bits']) for n, p in build.items() if n.startswith('reg:')},
    }
    aliases = {'g': json.load(open(gold_path + '.names')), 'l': json.load(open(build_path + '.names'))}
    used = {'g': set(), 'l': set()}

    def canonical(side, name):
        name = aliases[side].get(name, name)
        if name not in registers[side]:
            fail('the relation names %s, which %s lacks' % (name, 'release 1.1' if side == 'g' else 'the build'))
        return name

    def verilog(text):
        def lookup(side):
            def replace(match):
                name = canonical(side, match.group(1))
                used[side].add(name)
                return escaped(side + '.' + name)
            return replace
        text = re.sub(r'\bg\(([^()]+)\)', lookup('g'), text)
        return re.sub(r'\bl\(([^()]+)\)', lookup('l'), text)

    invariants = relation(registers['g'])
    covered = set()
    for invariant in invariants:
        covered.update(canonical('g', name) for name in invariant.covers)
        invariant.text = verilog(invariant.text)
        if invariant.case:
            invariant.case = [verilog(term) for term in invariant.case]
            invariant.hints = [verilog(hint) for hint in invariant.hints]
    paired = sorted(n for n in registers['g'] if registers['l'].get(n) == registers['g'][n])
    for name in covered:
        if name not in paired:
            fail('the relation covers %s, which the builds do not both hold' % name)

    # Outputs and box pins, and every paired register outside the relation, agree in every cycle.
    def region(name):
        if name.startswith('g_lane['):
            return 'lanes'
        if name.startswith('u_merge.'):
            return 'merge'
        return 'control'

    checks = [Check('outputs', '%s == %s' % (escaped('g.' + n), escaped('l.' + n)), True) for n in sorted(outputs)]
    checks += [Check(region(n), '%s == %s' % (escaped('g.' + n), escaped('l.' + n)), True)
               for n in paired if n not in covered]
    checks += [Check(invariant.group, invariant.text, False) for invariant in invariants]
    facts = [check.guarded() for check in checks]
    parts = []

    lines = header('every check from the reset on', inputs) + instances(gold, build) + start(paired) + goals(checks)
    open('%s/base.sv' % folder, 'w').write('\n'.join(lines) + '\n')
    parts.append('base')

    # In the step, a lane's product check stands only where the lane did not load products in
    # the cycle before; its own case covers the rest.
    case_registers = []
    step_checks = list(checks)
    for index, invariant in enumerate(invariants):
        if invariant.case:
            lane = len(case_registers)
            case_registers.append("  reg case_%d = 1'b0;" % lane)
            case_registers.append('  always @(posedge \\clk ) case_%d <= %s;' % (lane, ' && '.join(invariant.case)))
            position = len(checks) - len(invariants) + index
            step_checks[position] = Check(invariant.group, 'case_%d || %s' % (lane, invariant.text), False)
    groups = sorted(set(check.group for check in checks))
    for group in groups + ['reach']:
        lines = header('induction step of %s' % group, inputs) + instances(gold, build) + start(paired)
        lines += before(facts + (['started'] if group == 'reach' else [])) + case_registers + ['']
        lines += goals([check for check in step_checks if check.group == group] or reach())
        open('%s/step_%s.sv' % (folder, group), 'w').write('\n'.join(lines) + '\n')
        parts.append('step_' + group)

    # The search for a difference compares the outputs and box pins alone, from the first cycle
    # after the reset on, for one fixed stimulus.
    lines = header('outputs and box pins under a fixed stimulus', inputs) + instances(gold, build) + start(paired)
    lines += stimulus(inputs, registers)
    lines += goals([Check('outputs', check.text, False) for check in checks if check.group == 'outputs'])
    open('%s/difference.sv' % folder, 'w').write('\n'.join(lines) + '\n')

    lane = 0
    for invariant in invariants:
        if not invariant.case:
            continue
        for name, goal in (('case_%d' % lane, [Check(invariant.group, invariant.text, False)]), ('case_%d_reach' % lane, reach())):
            lines = header('induction step of lane %d in the case that it loads products' % lane, inputs)
            lines += instances(gold, build) + start(paired) + before(facts + invariant.case + invariant.hints)
            lines += goals(goal)
            open('%s/%s.sv' % (folder, name), 'w').write('\n'.join(lines) + '\n')
            parts.append(name)
        lane += 1

    for side, label in (('g', 'release 1.1 alone'), ('l', 'build alone')):
        alone = sorted(set(registers[side]) - set(paired) - used[side])
        if alone:
            print('%s: %s' % (label, ', '.join(alone)), file=sys.stderr)
    print('miter: %d inputs, %d outputs and box pins, %d paired registers (%d alike, %d under the relation), '
          '%d invariants, %d checks' % (len(inputs), len(outputs), len(paired), len(paired) - len(covered),
                                        len(covered), len(invariants), len(checks)), file=sys.stderr)
    print(' '.join(parts))


if __name__ == '__main__':
    if len(sys.argv) >= 5 and sys.argv[1] == 'cut':
        cut(sys.argv[2], sys.argv[3], 'prm', sys.argv[4], sys.argv[5:])
    elif len(sys.argv) == 5 and sys.argv[1] == 'miters':
        miters(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        fail('usage: unit.py cut IN.json OUT.json TOP BOX_PATTERN... | unit.py miters GOLD.json BUILD.json FOLDER')
