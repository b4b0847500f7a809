#!/usr/bin/env python3
"""Scan shift testbench generator"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'models'))
import liberty_models  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CHAIN_LINE = re.compile(r'^chain (\d+): (\d+) flops,')
SCAN_INPUT_PIN = 'SI'
SCAN_ENABLE_PIN = 'SE'
MARGIN = 16

# Liberty statetable of a clock gate that latches ENA | SE while CLK is low
CLOCK_GATE_TABLE = ['L L L : - : L', 'L L H : - : H', 'L H L : - : H', 'L H H : - : H', 'H - - : - : N']


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.assigns = []


def net_name(token):
    return token[1:] if token.startswith('\\') else token


def parse_bits(tokens, position):
    """Nets of one connection, most significant first, and the position after it"""
    if tokens[position] == '{':
        bits = []
        position += 1
        while tokens[position] != '}':
            more, position = parse_bits(tokens, position)
            bits += more
            if tokens[position] == ',':
                position += 1
        return bits, position + 1
    name = net_name(tokens[position])
    position += 1
    if position < len(tokens) and tokens[position] == '[':
        name = f'{name}[{tokens[position + 1]}]'
        position += 3
    return [name], position


def read_netlist(path):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    netlist = Netlist()
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == 'module':
            netlist.name = net_name(tokens[position + 1])
            position = tokens.index(';', position) + 1
        elif token in ('input', 'output', 'inout'):
            width = 1
            position += 1
            if tokens[position] == '[':
                first, second = int(tokens[position + 1]), int(tokens[position + 3])
                width = abs(first - second) + 1
                position += 5
                netlist.ranges[net_name(tokens[position])] = (first, second)
            netlist.ports.append((net_name(tokens[position]), token, width))
            position = tokens.index(';', position) + 1
        elif token == 'wire':
            position = tokens.index(';', position) + 1
        elif token == 'assign':
            target, position = parse_bits(tokens, position + 1)
            source, position = parse_bits(tokens, position + 1)
            if len(target) != len(source):
                raise ValueError(f'{path}: assign of {len(source)} bits to {len(target)}')
            netlist.assigns += zip(source, target)
            position = tokens.index(';', position) + 1
        elif token == 'endmodule':
            position += 1
        else:
            master, name = token, net_name(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ')':
                if tokens[position] == ',':
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ')':
                    pins[pin] = []
                else:
                    pins[pin], position = parse_bits(tokens, position)
                position += 1
            netlist.instances.append((master, name, pins))
            position += 2
    return netlist


INSTANCE_HEADER = re.compile(r'^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()', re.MULTILINE)


def write_simulation_copy(path, netlist, out):
    """Copy of a netlist in which instances that share their name with a net are renamed, because Verilog
    gives both one namespace; returns the renamed instances"""
    nets = {bit.split('[')[0] for _master, _name, pins in netlist.instances for bits in pins.values()
            for bit in bits}
    nets |= {name for name, _direction, _width in netlist.ports}
    taken = {name for _master, name, _pins in netlist.instances}
    renamed = {}
    for _master, name, _pins in netlist.instances:
        if name in nets:
            suffix = 1
            while f'{name}_cell{suffix}' in taken or f'{name}_cell{suffix}' in nets:
                suffix += 1
            renamed[name] = f'{name}_cell{suffix}'

    def rename(match):
        name = net_name(match.group(4))
        if match.group(2) in ('module', 'input', 'output', 'inout', 'wire', 'assign') or name not in renamed:
            return match.group(0)
        new_name = renamed[name] if not match.group(4).startswith('\\') else f'\\{renamed[name]} '
        return f'{match.group(1)}{match.group(2)}{match.group(3)}{new_name}{match.group(5)}'

    with open(path) as handle:
        text = handle.read()
    with open(out, 'w') as handle:
        handle.write(INSTANCE_HEADER.sub(rename, text) if renamed else text)
    return renamed


def port_bits(name, width):
    if width == 1:
        return [name]
    return [f'{name}[{bit}]' for bit in range(width)]


def pin_bit(netlist, pin, bits, bit):
    """Net on bit `bit` of a vector pin whose nets are listed most significant first"""
    first, second = netlist.ranges.get(pin, (len(bits) - 1, 0))
    offset = first - bit if first >= second else bit - first
    return bits[offset] if 0 <= offset < len(bits) else None


def inversion(cell, output, data_pin, first, second, values):
    """0 or 1 as the stored value reaches the output as is or inverted, None otherwise"""
    state_function = liberty_models.parse_function(cell.sequential[0].get('next_state') or
                                                   cell.sequential[0]['data_in'])
    function = liberty_models.parse_function(cell.pins[output]['function'])
    seen = set()
    for data in (0, 1):
        stored = liberty_models.evaluate(state_function, dict(values, **{data_pin: data}))
        seen.add((data, liberty_models.evaluate(function, {first: stored, second: 1 - stored})))
    if seen == {(0, 0), (1, 1)}:
        return 0
    if seen == {(0, 1), (1, 0)}:
        return 1
    return None


def classify_cells(cells):
    """Buffers and inverters by their inversion, scan flops and latches by output pin and inversion"""
    through = {}
    scan_flops = {}
    latches = {}
    for name, cell in cells.items():
        inputs, outputs = cell.inputs(), cell.outputs()
        if len(outputs) != 1:
            continue
        output = outputs[0]
        if not cell.sequential and len(inputs) == 1:
            function = liberty_models.parse_function(cell.pins[output]['function'])
            values = [liberty_models.evaluate(function, {inputs[0]: value}) for value in (0, 1)]
            if values == [0, 1]:
                through[name] = (inputs[0], output, 0)
            elif values == [1, 0]:
                through[name] = (inputs[0], output, 1)
            continue
        if len(cell.sequential) != 1 or 'function' not in cell.pins[output]:
            continue
        group = cell.sequential[0]
        first, second = (group['variables'] + [''])[:2]
        if group['kind'] == 'ff' and SCAN_INPUT_PIN in inputs and SCAN_ENABLE_PIN in inputs:
            values = {pin: 0 for pin in inputs}
            values.update({'D': 0, SCAN_ENABLE_PIN: 1})
            inverted = inversion(cell, output, SCAN_INPUT_PIN, first, second, values)
            if inverted is not None:
                scan_flops[name] = (output, inverted)
        elif group['kind'] == 'latch' and group.get('data_in') == 'D' and len(inputs) == 2:
            inverted = inversion(cell, output, 'D', first, second, {pin: 0 for pin in inputs})
            if inverted is not None:
                latches[name] = ('D', output, inverted)
    return through, scan_flops, latches


class Chain:
    def __init__(self):
        self.length = 0
        self.own = 0
        self.inversions = 0
        self.latches = []
        self.segments = []
        self.problem = None
        # inversions from the scan input to each flop's SI, in chain order
        self.loads = []


def trace_chains(netlist, cells, scan_in_port, scan_out_port, macros):
    """Every chain from its scan input to its scan output, through scan flops, latches and the chains of
    macros, and the scan flops on no chain"""
    through, scan_flops, latches = classify_cells(cells)
    chains = dict((name, width) for name, _direction, width in netlist.ports).get(scan_in_port, 0)
    loads = {}
    for source, target in netlist.assigns:
        loads.setdefault(source, []).append((None, target))
    for index, (master, _name, pins) in enumerate(netlist.instances):
        if master in macros:
            macro = macros[master]
            for chain in range(len(macro['chains'])):
                net = pin_bit(macro['netlist'], scan_in_port, pins.get(scan_in_port, []), chain)
                if net:
                    loads.setdefault(net, []).append((index, (scan_in_port, chain)))
            continue
        cell = cells.get(master)
        if cell is None:
            continue
        for pin in cell.inputs():
            for net in pins.get(pin, []):
                loads.setdefault(net, []).append((index, pin))
    output_ports = {bit for name, direction, width in netlist.ports if direction == 'output'
                    for bit in port_bits(name, width)}

    # follow buffers and inverters from a net to the scan stages and scan outputs that it reaches
    def endpoints(start):
        found = []
        queue = [(start, 0)]
        seen = {start}
        while queue:
            net, inversions = queue.pop()
            if net in output_ports and (net == scan_out_port or net.startswith(scan_out_port + '[')):
                found.append(('port', net, inversions))
            for index, pin in loads.get(net, []):
                outputs = []
                if index is None:
                    outputs = [(pin, 0)]
                else:
                    master, name, pins = netlist.instances[index]
                    if master in through and pin == through[master][0]:
                        outputs = [(output, through[master][2]) for output in pins.get(through[master][1], [])]
                    elif master in scan_flops and pin == SCAN_INPUT_PIN:
                        found.append(('flop', index, inversions))
                    elif master in latches and pin == latches[master][0]:
                        found.append(('latch', index, inversions))
                    elif master in macros and isinstance(pin, tuple):
                        found.append(('macro', (index, pin[1]), inversions))
                for output, inverted in outputs:
                    if output not in seen:
                        seen.add(output)
                        queue.append((output, inversions + inverted))
        return found

    results = []
    chained = set()
    for chain in range(chains):
        net = f'{scan_in_port}[{chain}]' if chains > 1 else scan_in_port
        target = f'{scan_out_port}[{chain}]' if chains > 1 else scan_out_port
        result = Chain()
        visited = set()
        while True:
            found = endpoints(net)
            if len(found) != 1:
                result.problem = f'net {net} reaches {len(found)} scan inputs or outputs'
                break
            kind, stage, stage_inversions = found[0]
            result.inversions += stage_inversions
            if kind == 'port':
                if stage != target:
                    result.problem = f'chain ends at {stage}'
                break
            if stage in visited:
                result.problem = f'chain loops at {netlist.instances[stage[0] if kind == "macro" else stage][1]}'
                break
            visited.add(stage)
            if kind == 'macro':
                index, macro_chain = stage
                master, name, pins = netlist.instances[index]
                macro = macros[master]
                inner = macro['chains'][macro_chain]
                if inner.problem:
                    result.problem = f'{name} chain {macro_chain} is broken: {inner.problem}'
                    break
                result.length += inner.length
                result.loads += [(result.inversions + load) % 2 for load in inner.loads]
                result.inversions += inner.inversions
                result.segments.append((name, macro_chain, inner.length))
                net = pin_bit(macro['netlist'], scan_out_port, pins.get(scan_out_port, []), macro_chain)
                if not net:
                    result.problem = f'{name} {scan_out_port}[{macro_chain}] is open'
                    break
                continue
            master, name, pins = netlist.instances[stage]
            if kind == 'flop':
                output, stage_inversion = scan_flops[master]
                result.length += 1
                result.own += 1
                result.loads.append(result.inversions % 2)
            else:
                _data, output, stage_inversion = latches[master]
                result.latches.append(name)
            result.inversions += stage_inversion
            if not pins.get(output):
                result.problem = f'{name} has no output net'
                break
            net = pins[output][0]
        results.append(result)
        chained |= visited
    unchained = [name for index, (master, name, _pins) in enumerate(netlist.instances)
                 if master in scan_flops and index not in chained]
    return results, unchained


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = CHAIN_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return [lengths[chain] for chain in sorted(lengths)] if sorted(lengths) == list(range(len(lengths))) else []


def clock_gate_model(cell):
    """Model of an integrated clock gate, written here because its Liberty statetable has no generated
    model"""
    table = []
    for group in cell.sequential:
        if group['kind'] == 'statetable' and group['variables'] == ['CLK ENA SE', 'IQ']:
            table = [' '.join(row.split()) for row in group.get('table', '').split(',')]
    function = cell.pins.get('GCLK', {}).get('state_function', '')
    if table != CLOCK_GATE_TABLE or function.replace(' ', '') != 'CLK&IQ':
        raise ValueError(f'{cell.name} is not a clock gate that latches ENA | SE while CLK is low')
    return f'''module {cell.name} (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;
  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) begin
      enable_latch = 1'bx;
    end
  end

  // An unknown enable passes no edge, where CLK & enable_latch would give 0-to-x edges that a four-state
  // simulator takes as rising edges.
  assign GCLK = CLK & (enable_latch === 1'b1);
endmodule
'''


ZERO_LOAD = '''
  // zero load: a 0 in every scan flop, then each reset in functional mode
  localparam int OBSERVE_CYCLES = 32;
  localparam int STEADY_CYCLES = 24;
  localparam bit VALID_BEFORE_RESET = @VALID_BEFORE_RESET@;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 16;
  localparam int QUIET_CYCLES = 400;

  logic test_mode = 1'b1;
  logic scan_enable = 1'b1;
  logic core_reset_n = 1'b1;
  logic axi_reset_n = 1'b1;
  wire correction_valid;
  logic [MAX_LENGTH-1:0] zero_load [CHAINS];
  int zero_load_failures = 0;

  // shift in the pattern that leaves a 0 in every scan flop, then leave shift mode
  task automatic load_zeros();
    test_mode = 1'b1;
    scan_enable = 1'b1;
    for (int step = 0; step < MAX_LENGTH; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = zero_load[chain][step];
    end
    @(negedge clk);
    scan_in = '0;
    scan_enable = 1'b0;
    test_mode = 1'b0;
  endtask

  // No syndrome is sent, so cor_valid must stay low from the release of the reset through the warm-up and
  // the quiet window.
  task automatic reset_after_zero_load(bit with_axi_reset);
    string name;
    int high_before;
    int steady_before;
    int high_after;
    int first_high;
    bit passed;

    name = with_axi_reset ? "rst_n with axi_rst_n" : "rst_n alone";
    load_zeros();

    // watch cor_valid with the resets released
    high_before = 0;
    steady_before = 0;
    for (int cycle = 1; cycle <= OBSERVE_CYCLES; cycle++) begin
      @(negedge clk);
      if (correction_valid === 1'b1) begin
        high_before++;
        if (cycle > OBSERVE_CYCLES - STEADY_CYCLES) steady_before++;
      end
    end

    // assert the resets for their minimum time
    core_reset_n = 1'b0;
    if (with_axi_reset) axi_reset_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    core_reset_n = 1'b1;

    // count the cycles with cor_valid high from the release
    high_after = 0;
    first_high = -1;
    for (int cycle = 1; cycle <= SETTLE_CYCLES + QUIET_CYCLES; cycle++) begin
      if (cycle > AXI_RESET_CYCLES - CORE_RESET_CYCLES) axi_reset_n = 1'b1;
      @(negedge clk);
      if (correction_valid !== 1'b0) begin
        high_after++;
        if (first_high < 0) first_high = cycle;
      end
    end

    // A netlist whose done qualifier a zero load makes true must show it before the reset, or the load
    // did not reach the qualifier and the case proves nothing.
    passed = high_after == 0 && (!VALID_BEFORE_RESET || steady_before == STEADY_CYCLES);
    if (!passed) zero_load_failures++;
    $display("scan_shift: zero load, %s: cor_valid high in %0d of %0d cycles before the reset, %0d of %0d %s%s, %s",
             name, high_before, OBSERVE_CYCLES, high_after, SETTLE_CYCLES + QUIET_CYCLES, "from its release",
             first_high < 0 ? "" : $sformatf(" (first at %0d)", first_high), passed ? "PASS" : "FAIL");
    if (VALID_BEFORE_RESET && steady_before != STEADY_CYCLES) begin
      $display("scan_shift: zero load, %s: cor_valid not high in the last %0d cycles before the reset, %s", name,
               STEADY_CYCLES, "so the load did not reach the done qualifier");
    end
  endtask
'''

ZERO_LOAD_RUN = '''
    // load zeros and apply each reset
    if (failures == 0 && UNCHAINED == 0) begin
      $display("scan_shift: zero load of %0d bits, then %0d cycles with cor_valid watched before each reset",
               MAX_LENGTH, OBSERVE_CYCLES);
      reset_after_zero_load(0);
      reset_after_zero_load(1);
    end else begin
      $display("scan_shift: zero load not run, since the shift failed");
      zero_load_failures = 2;
    end
'''


def zero_load_pattern(trace, maximum):
    """Bits to shift into a chain, first bit lowest, after which each of its flops has taken a 0 from its SI"""
    value = 0
    for step in range(maximum):
        position = maximum - 1 - step
        if position < len(trace.loads) and trace.loads[position]:
            value |= 1 << step
    return f"{maximum}'h{value:x}"


def bench(netlist, traces, report_lengths, unchained, arguments):
    chains = len(traces)
    maximum = max([trace.length for trace in traces] + [1])
    fixed = {arguments.clock: 'clk', arguments.test_mode: "1'b1", arguments.scan_enable: "1'b1",
             arguments.scan_in: 'scan_in', arguments.scan_out: 'scan_out'}
    if arguments.zero_load:
        fixed.update({arguments.test_mode: 'test_mode', arguments.scan_enable: 'scan_enable',
                      arguments.reset: 'core_reset_n', arguments.axi_reset: 'axi_reset_n',
                      arguments.valid: 'correction_valid'})
    connections = []
    for name, direction, width in netlist.ports:
        if name in fixed:
            connections.append(f'.{name}({fixed[name]})')
        elif direction == 'input':
            # hold active-low inputs (the resets) high and the rest low
            value = "'1" if name.endswith('_n') else "'0"
            connections.append(f'.{name}({value})')
        else:
            connections.append(f'.{name}()')
    settings = []
    for chain, trace in enumerate(traces):
        report = report_lengths[chain] if report_lengths else trace.own
        settings.append(f'    expected_length[{chain}] = {-1 if trace.problem else trace.length};\n'
                        f'    expected_parity[{chain}] = {-1 if trace.problem else trace.inversions % 2};\n'
                        f'    report_match[{chain}] = {int(bool(trace.problem) or report == trace.own)};')
        if arguments.zero_load and not trace.problem:
            settings.append(f'    zero_load[{chain}] = {zero_load_pattern(trace, maximum)};')
    settings = '\n'.join(settings)
    zero_load = ''
    if arguments.zero_load:
        zero_load = ZERO_LOAD.replace('@VALID_BEFORE_RESET@', str(int(arguments.valid_before_reset)))
    zero_load_run = ZERO_LOAD_RUN if arguments.zero_load else ''
    zero_load_pass = ' && zero_load_failures == 0' if arguments.zero_load else ''
    zero_load_count = ', %0d of 2 resets after a zero load failed' if arguments.zero_load else ''
    zero_load_argument = ', zero_load_failures' if arguments.zero_load else ''
    instance = ',\n    '.join(connections)
    sources = ' and '.join([arguments.netlist] + ([arguments.report] if arguments.report else []))
    return f'''// Generated by tests/scan_shift_tb.py from {sources}.
// Do not edit.

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int MARGIN = {MARGIN};
  localparam int MAX_LENGTH = {maximum};
  localparam int FLUSH = MAX_LENGTH + MARGIN;
  localparam int TOTAL = FLUSH + 2 * (MAX_LENGTH + MARGIN);
  localparam int PROGRESS = 1000;
  localparam int UNCHAINED = {unchained};

  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [TOTAL];
  logic [CHAINS-1:0] observed [TOTAL];
  logic [31:0] random_state [CHAINS];
  int expected_length [CHAINS];
  int expected_parity [CHAINS];
  bit report_match [CHAINS];
{zero_load}
  {netlist.name} dut (
    {instance}
  );

  // shift clock, 10 ns
  initial clk = 1'b0;

  always #5 clk = ~clk;

  function automatic logic [31:0] next_random(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  initial begin
    int failures;
    int polarity;
    int found;
    int match_count;
    bit same;
    string found_text;
    string polarity_text;
    string expected_text;

{settings}

    // shift zeros, then a pseudo-random pattern on every chain, sampling scan_out before each change
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 32'h2545_F491 * (chain + 1);
    end
    scan_in = '0;
    stimulus[0] = '0;
    observed[0] = 'x;
    $display("scan_shift: %0d chains, %0d zeros then %0d pseudo-random bits", CHAINS, FLUSH, TOTAL - FLUSH);
    for (int t = 1; t < TOTAL; t++) begin
      @(negedge clk);
      observed[t] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t < FLUSH) begin
          stimulus[t][chain] = 1'b0;
        end else begin
          random_state[chain] = next_random(random_state[chain]);
          stimulus[t][chain] = random_state[chain][0];
        end
      end
      scan_in = stimulus[t];
      if (t % PROGRESS == 0) begin
        $display("scan_shift: cycle %0d of %0d", t, TOTAL);
      end
    end

    // find the delay and the inversion at which each chain returns its pattern
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = observed[FLUSH - 1][chain] === 1'b1 ? 1 : observed[FLUSH - 1][chain] === 1'b0 ? 0 : -1;
      found = -1;
      match_count = 0;
      if (polarity >= 0) begin
        for (int delay = 1; delay < FLUSH; delay++) begin
          same = 1;
          for (int t = FLUSH; t < TOTAL && same; t++) begin
            if (observed[t][chain] !== (stimulus[t - delay][chain] ^ polarity[0])) same = 0;
          end
          if (same) begin
            match_count++;
            if (found < 0) found = delay;
          end
        end
      end
      if (polarity >= 0 && match_count == 1 && found == expected_length[chain]
          && polarity == expected_parity[chain] && report_match[chain]) begin
        $display("scan_shift: chain %0d: length found %0d, inversion parity %0d, as traced, PASS",
                 chain, found, polarity);
      end else begin
        failures++;
        found_text = "no length found";
        polarity_text = "unknown";
        expected_text = "trace stopped";
        if (found >= 0) found_text = $sformatf("length found %0d", found);
        if (polarity >= 0) polarity_text = $sformatf("%0d", polarity);
        if (expected_length[chain] >= 0) begin
          expected_text = $sformatf("trace %0d with inversion parity %0d", expected_length[chain],
                                    expected_parity[chain]);
        end
        if (!report_match[chain]) expected_text = {{expected_text, ", report differs from trace"}};
        $display("scan_shift: chain %0d: %s, %0d matching delays, output %s after zeros, %s, FAIL",
                 chain, found_text, match_count, polarity_text, expected_text);
      end
    end

    if (UNCHAINED > 0) begin
      $display("scan_shift: %0d scan flops of the netlist are on no chain, FAIL", UNCHAINED);
    end
{zero_load_run}
    if (failures == 0 && UNCHAINED == 0{zero_load_pass}) begin
      $display("scan_shift: PASS, %0d chains", CHAINS);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains failed, %0d scan flops on no chain{zero_load_count}", failures, CHAINS,
               UNCHAINED{zero_load_argument});
    end
    $finish;
  end

endmodule
'''


def describe(trace):
    parts = [f'{trace.length} flops']
    if trace.segments:
        names = sorted({name for name, _chain, _length in trace.segments})
        order = ' '.join(str(chain) for _name, chain, _length in trace.segments)
        parts.append(f'{trace.own} own and {trace.length - trace.own} in {" ".join(names)} chains {order}')
    if trace.latches:
        parts.append(f'{len(trace.latches)} latch {" ".join(trace.latches)}')
    parts.append(f'{trace.inversions} inversions')
    return ', '.join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--macro', nargs='*', default=[], metavar='MODULE=NETLIST',
                        help='netlist of each macro, whose chains the design threads')
    parser.add_argument('--report', help='scan_chains.rpt of the same run, whose flop counts the trace must match')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--bench', required=True, help='testbench to write')
    parser.add_argument('--clock-gates', required=True, help='clock gate models to write')
    parser.add_argument('--copies', required=True, help='folder for the netlists to simulate')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--test-mode', default='test_mode')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--zero-load', action='store_true',
                        help='after the shift, load a 0 into every scan flop and check that cor_valid stays low '
                             'through each reset')
    parser.add_argument('--valid-before-reset', action='store_true',
                        help='require cor_valid high after the zero load and before the reset, as on a netlist with '
                             'a lane enable copy, which the load sets to no lane')
    parser.add_argument('--reset', default='rst_n')
    parser.add_argument('--axi-reset', default='axi_rst_n')
    parser.add_argument('--valid', default='cor_valid')
    arguments = parser.parse_args()

    # read the netlists and the cells they use
    netlist = read_netlist(arguments.netlist)
    netlists = {}
    for entry in arguments.macro:
        module, _, path = entry.partition('=')
        print(f'scan_shift_tb: reading {module} from {path}')
        netlists[module] = read_netlist(path)
        if netlists[module].name != module:
            print(f'scan_shift_tb: {path} holds {netlists[module].name}, not {module}', file=sys.stderr)
            return 1
    masters = {master for design in [netlist, *netlists.values()] for master, _name, _pins in design.instances}
    missing = {master for master, _name, _pins in netlist.instances if master in netlists} ^ set(netlists)
    if missing:
        print(f'scan_shift_tb: macros given and instantiated differ: {" ".join(sorted(missing))}', file=sys.stderr)
        return 1
    cells = liberty_models.read_liberty(arguments.liberty, masters)
    unknown = {master for design in [netlist, *netlists.values()] for master, _name, pins in design.instances
               if pins and master not in cells and master not in netlists}
    if unknown:
        print(f'scan_shift_tb: no Liberty cell or netlist for {" ".join(sorted(unknown))}', file=sys.stderr)
        return 1

    # trace the macros' chains, then the design's through them
    macros = {}
    unchained = []
    for module, design in netlists.items():
        traces, inner_unchained = trace_chains(design, cells, arguments.scan_in, arguments.scan_out, {})
        for chain, trace in enumerate(traces):
            print(f'scan_shift_tb: {module} chain {chain}: '
                  + (f'trace stops after {trace.length} flops: {trace.problem}' if trace.problem else describe(trace)))
        instances = sum(1 for master, _name, _pins in netlist.instances if master == module)
        unchained += [f'{module}/{name}' for name in inner_unchained] * instances
        macros[module] = {'netlist': design, 'chains': traces}
    traces, own_unchained = trace_chains(netlist, cells, arguments.scan_in, arguments.scan_out, macros)
    unchained = own_unchained + unchained
    widths = {name: width for name, _direction, width in netlist.ports}
    if not traces or widths.get(arguments.scan_out) != len(traces):
        print(f'scan_shift_tb: {netlist.name} has scan ports of {widths.get(arguments.scan_in)} and '
              f'{widths.get(arguments.scan_out)} bits', file=sys.stderr)
        return 1

    # the zero load drives the resets and watches cor_valid
    if arguments.zero_load:
        missing = [name for name in (arguments.test_mode, arguments.scan_enable, arguments.reset,
                                     arguments.axi_reset, arguments.valid) if name not in widths]
        if missing:
            print(f'scan_shift_tb: no zero load, {netlist.name} has no port {" ".join(missing)}', file=sys.stderr)
            return 1

    # compare with the flow's report
    lengths = []
    if arguments.report:
        lengths = read_report(arguments.report)
        if len(lengths) != len(traces):
            print(f'scan_shift_tb: {len(lengths)} chains in {arguments.report}, {len(traces)} in the netlist',
                  file=sys.stderr)
            return 1
    for chain, trace in enumerate(traces):
        report = f', report {lengths[chain]} own flops' if lengths else ''
        if trace.problem:
            print(f'scan_shift_tb: chain {chain}: trace stops after {trace.length} flops: {trace.problem}{report}')
        else:
            print(f'scan_shift_tb: chain {chain}: trace {describe(trace)}{report}')

    scan = classify_cells(cells)[1]
    plain = sum(1 for design in [netlist, *netlists.values()] for master, _name, _pins in design.instances
                if master in cells and master not in scan
                and any(group['kind'] == 'ff' for group in cells[master].sequential))
    print(f'scan_shift_tb: {len(unchained)} scan flops on no chain{": " + " ".join(unchained[:10]) if unchained else ""}, '
          f'{plain} flops without scan')

    # write the bench and the clock gate models
    gates = sorted(name for name, cell in cells.items() if any(group['kind'] == 'statetable' for group in cell.sequential))
    try:
        models = [clock_gate_model(cells[name]) for name in gates]
    except ValueError as error:
        print(f'scan_shift_tb: {error}', file=sys.stderr)
        return 1
    with open(arguments.clock_gates, 'w') as handle:
        handle.write('// Generated by tests/scan_shift_tb.py from the Liberty statetables. Do not edit.\n\n')
        handle.write('\n'.join(models))
    with open(arguments.bench, 'w') as handle:
        handle.write(bench(netlist, traces, lengths, len(unchained), arguments))
    print(f'scan_shift_tb: wrote {arguments.bench} and {len(models)} clock gate models')

    # copy the netlists for simulation
    os.makedirs(arguments.copies, exist_ok=True)
    paths = [(netlist, arguments.netlist)] + [(netlists[entry.partition('=')[0]], entry.partition('=')[2])
                                              for entry in arguments.macro]
    for design, path in paths:
        out = os.path.join(arguments.copies, f'{design.name}.v')
        renamed = write_simulation_copy(path, design, out)
        if renamed:
            print(f'scan_shift_tb: {len(renamed)} instances of {path} share their names with nets and are renamed '
                  f'in {out}, for example {next(iter(renamed))}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
