#!/usr/bin/env python3
# ==========================================================================
# gen_monitor.py  clock gate monitor from the gate table
# ==========================================================================

import argparse
import re
import sys

KEYS = {'gate', 'each', 'instance', 'signal', 'reset', 'let', 'must_load', 'idle', 'grace', 'reason', 'source'}
REPEATED = {'let'}


class TableError(Exception):
    pass


# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

def read_blocks(path):
    """Entries as lists of (line number, key, value), split at blank lines."""
    blocks = []
    block = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.rstrip('\n')
            if text.lstrip().startswith('#'):
                continue
            if not text.strip():
                if block:
                    blocks.append(block)
                    block = []
                continue
            parts = text.split(None, 1)
            if len(parts) < 2:
                raise TableError(f'{path}:{number}: key {parts[0]} has no value')
            block.append((number, parts[0], parts[1].strip()))
    if block:
        blocks.append(block)
    return blocks


def parse_entry(path, block):
    entry = {'let': [], 'grace': '0', 'line': block[0][0]}
    seen = set()
    for number, key, value in block:
        if key not in KEYS:
            raise TableError(f'{path}:{number}: unknown key {key}')
        if key in REPEATED:
            parts = value.split(None, 1)
            if len(parts) < 2:
                raise TableError(f'{path}:{number}: let needs a name and an expression')
            entry['let'].append((parts[0], parts[1].strip()))
        elif key in seen:
            raise TableError(f'{path}:{number}: key {key} given twice')
        else:
            seen.add(key)
            entry[key] = value

    where = f'{path}:{entry["line"]}'
    for key in ('gate', 'reset', 'must_load', 'idle', 'source'):
        if key not in entry:
            raise TableError(f'{where}: entry has no {key}')
    if ('instance' in entry) == ('signal' in entry):
        raise TableError(f'{where}: entry needs exactly one of instance and signal')
    if not re.fullmatch(r'\d+', entry['grace']):
        raise TableError(f'{where}: grace must be a count of cycles')
    if int(entry['grace']) > 0 and 'reason' not in entry:
        raise TableError(f'{where}: a grace above 0 needs a reason')
    return entry


def expand(entry, path):
    """One entry for each value of the entry's index."""
    if 'each' not in entry:
        return [entry]
    parts = entry['each'].split()
    if len(parts) != 3 or not parts[1].isdigit() or not parts[2].isdigit():
        raise TableError(f'{path}:{entry["line"]}: each needs an index, a first and a last value')
    index, first, last = parts[0], int(parts[1]), int(parts[2])
    pattern = '{' + index + '}'

    def fill(text, value):
        return text.replace(pattern, str(value))

    copies = []
    for value in range(first, last + 1):
        copy = {}
        for key, item in entry.items():
            if key == 'let':
                copy[key] = [(name, fill(text, value)) for name, text in item]
            elif isinstance(item, str):
                copy[key] = fill(item, value)
            else:
                copy[key] = item
        copies.append(copy)
    return copies


# --------------------------------------------------------------------------
# Expressions
# --------------------------------------------------------------------------

PLAIN_NAME = re.compile(r'[A-Za-z_][\w.\[\]]*')


def substitute(text, name, value):
    """Replaces the name where it stands as a whole word, not after a dot."""
    if not PLAIN_NAME.fullmatch(value):
        value = f'({value})'
    return re.sub(r'(?<![\w.$])' + re.escape(name) + r'\b', lambda _: value, text)


def split_arguments(text):
    arguments = []
    depth = 0
    start = 0
    for position, char in enumerate(text):
        if char in '([{':
            depth += 1
        elif char in ')]}':
            depth -= 1
        elif char == ',' and depth == 0:
            arguments.append(text[start:position].strip())
            start = position + 1
    arguments.append(text[start:].strip())
    return arguments


class Registers:
    """The monitor's own history and state registers behind past() and held()."""

    def __init__(self):
        self.pasts = []
        self.helds = []

    # One register chain serves every use of the same expression.
    def past(self, expression, depth):
        for number, (known, known_depth) in enumerate(self.pasts):
            if known == expression:
                self.pasts[number] = (known, max(known_depth, depth))
                return number
        self.pasts.append((expression, depth))
        return len(self.pasts) - 1

    def held(self, set_expression, clear_expression):
        if (set_expression, clear_expression) in self.helds:
            return self.helds.index((set_expression, clear_expression))
        self.helds.append((set_expression, clear_expression))
        return len(self.helds) - 1

    def rewrite(self, text, where):
        call = re.compile(r'(?<![\w.$])(past|held)\s*\(')
        while True:
            found = call.search(text)
            if not found:
                return text
            depth = 0
            end = None
            for position in range(found.end() - 1, len(text)):
                if text[position] == '(':
                    depth += 1
                elif text[position] == ')':
                    depth -= 1
                    if depth == 0:
                        end = position
                        break
            if end is None:
                raise TableError(f'{where}: unbalanced parentheses in {text}')
            arguments = [self.rewrite(argument, where)
                         for argument in split_arguments(text[found.end():end])]
            if found.group(1) == 'past':
                if len(arguments) != 2 or not arguments[1].isdigit() or int(arguments[1]) < 1:
                    raise TableError(f'{where}: past takes an expression and a depth of 1 or more')
                depth_cycles = int(arguments[1])
                number = self.past(arguments[0], depth_cycles)
                replacement = f'past_{number}[{depth_cycles}]'
            else:
                if len(arguments) != 2:
                    raise TableError(f'{where}: held takes a set and a clear expression')
                number = self.held(arguments[0], arguments[1])
                replacement = f'held_{number}'
            text = text[:found.start()] + replacement + text[end + 1:]


def resolve(entry, registers, path):
    where = f'{path}:{entry["line"]} ({entry["gate"]})'
    values = {}

    # A let may use the lets above it.
    lets = []
    for name, value in entry['let']:
        for earlier, earlier_value in reversed(lets):
            value = substitute(value, earlier, earlier_value)
        lets.append((name, value))
    for key in ('reset', 'must_load', 'idle'):
        text = entry[key]
        for name, value in reversed(lets):
            text = substitute(text, name, value)
        values[key] = registers.rewrite(text, where)
    return values


# --------------------------------------------------------------------------
# Monitor
# --------------------------------------------------------------------------

def sv_string(text):
    return '"' + text.replace('\\', '\\\\').replace('"', '\\"') + '"'


def write_monitor(gates, registers, bench, table_name, out):
    count = len(gates)
    width = max(len(gate['gate']) for gate in gates)
    lines = []
    add = lines.append

    add('// ==========================================================================')
    add(f'// gate_monitor.sv  clock gate checks, written from {table_name}')
    add('// ==========================================================================')
    add('')
    add('module gate_monitor;')
    add('')
    add(f'  localparam int Gates = {count};')
    add('  localparam int Shown = 3;')
    add('')
    add('  wire [Gates-1:0] enable;')
    add('  wire [Gates-1:0] test_enable;')
    add('  wire [Gates-1:0] must_load;')
    add('  wire [Gates-1:0] idle;')
    add('  wire [Gates-1:0] reset;')
    add('')
    add('  string  name [Gates];')
    add('  string  path [Gates];')
    add('  longint grace [Gates];')
    add('')

    add('  // ------------------------------------------------------------------------')
    add('  // History and state of the conditions')
    add('  // ------------------------------------------------------------------------')
    add('')
    for number, (expression, depth) in enumerate(registers.pasts):
        add(f'  logic [{depth}:1] past_{number} = \'0;')
    for number, _ in enumerate(registers.helds):
        add(f'  logic held_{number} = 1\'b0;')
    add('')
    for number, (expression, depth) in enumerate(registers.pasts):
        add('  always @(posedge dut.clk) begin')
        if depth == 1:
            add(f'    past_{number} <= {expression};')
        else:
            add(f'    past_{number} <= {{past_{number}[{depth - 1}:1], {expression}}};')
        add('  end')
        add('')
    for number, (set_expression, clear_expression) in enumerate(registers.helds):
        add('  always @(posedge dut.clk) begin')
        add(f'    if ({clear_expression}) begin')
        add(f'      held_{number} <= 1\'b0;')
        add(f'    end else if ({set_expression}) begin')
        add(f'      held_{number} <= 1\'b1;')
        add('    end')
        add('  end')
        add('')

    add('  // ------------------------------------------------------------------------')
    add('  // Gates')
    add('  // ------------------------------------------------------------------------')
    add('')
    for number, gate in enumerate(gates):
        add(f'  // gate {gate["gate"]}')
        if 'instance' in gate:
            add(f'  assign enable[{number}]      = {gate["instance"]}.enable;')
            add(f'  assign test_enable[{number}] = {gate["instance"]}.test_enable;')
        else:
            add(f'  assign enable[{number}]      = {gate["signal"]};')
            add(f'  assign test_enable[{number}] = 1\'b0;')
        add(f'  assign must_load[{number}]   = {gate["must_load"]};')
        add(f'  assign idle[{number}]        = {gate["idle"]};')
        add(f'  assign reset[{number}]       = {gate["reset"]};')
        add('')

    add('  initial begin')
    for number, gate in enumerate(gates):
        label = sv_string(gate['gate'])
        add(f'    name[{number}] = {label};{" " * (width - len(gate["gate"]))}'
            f'  path[{number}] = {sv_string(gate.get("instance", gate.get("signal")))};'
            f'  grace[{number}] = {gate["grace"]};')
    add('  end')
    add('')

    add(MONITOR_BODY)
    add('endmodule')
    add('')
    add(f'bind {bench} gate_monitor u_gate_monitor ();')
    out.write('\n'.join(lines) + '\n')


MONITOR_BODY = '''\
  // ------------------------------------------------------------------------
  // Checks at every rising edge of clk
  // ------------------------------------------------------------------------

  longint edges = 0;
  bit     started = 1'b0;
  longint cycles [Gates];
  longint opened [Gates];
  longint loads [Gates];
  longint resets [Gates];
  longint idles [Gates];
  longint misses [Gates];
  longint strays [Gates];
  longint unknown [Gates];
  longint idle_run [Gates];
  longint first_miss [Gates];
  longint first_stray [Gates];

  initial begin
    for (int g = 0; g < Gates; g++) begin
      cycles[g]      = 0;
      opened[g]      = 0;
      loads[g]       = 0;
      resets[g]      = 0;
      idles[g]       = 0;
      misses[g]      = 0;
      strays[g]      = 0;
      unknown[g]     = 0;
      idle_run[g]    = 0;
      first_miss[g]  = -1;
      first_stray[g] = -1;
    end
  end

  // The count starts at the edge at which rst_n is first sampled high. The
  // unit resets still pass the reset pipeline then, and every gate must be
  // open until they end.
  always @(posedge dut.clk) begin
    edges++;
    if (dut.rst_n === 1'b1) begin
      started = 1'b1;
    end
    if (started) begin
      for (int g = 0; g < Gates; g++) begin
        logic open;
        logic load;
        logic rest;
        open = enable[g] | test_enable[g];
        load = must_load[g] | reset[g];
        rest = idle[g] & !reset[g];
        cycles[g]++;
        if ($isunknown({must_load[g], idle[g], reset[g]})) begin
          unknown[g]++;
        end

        // Work outside reset
        if (reset[g] === 1'b0 && open === 1'b1) begin
          opened[g]++;
        end
        if (reset[g] === 1'b1) begin
          resets[g]++;
        end

        // Open in every cycle in which its registers must load
        if (load === 1'b1) begin
          if (reset[g] === 1'b0) begin
            loads[g]++;
          end
          if (enable[g] !== 1'b1) begin
            misses[g]++;
            if (first_miss[g] < 0) first_miss[g] = edges;
            if (misses[g] <= Shown) begin
              $display("GATE %s closed at edge %0d, where its registers must load", name[g], edges);
            end
          end
        end

        // Closed while the unit is idle, after the grace of the table
        if (rest === 1'b1) begin
          idles[g]++;
          idle_run[g]++;
          if (open !== 1'b0 && idle_run[g] > grace[g]) begin
            strays[g]++;
            if (first_stray[g] < 0) first_stray[g] = edges;
            if (strays[g] <= Shown) begin
              $display("GATE %s open at edge %0d, where its unit is idle", name[g], edges);
            end
          end
        end else begin
          idle_run[g] = 0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Report
  // ------------------------------------------------------------------------

  // Open, must load and idle count the cycles outside the unit's reset.
  final begin
    int failures;
    failures = 0;
    $display("");
    $display("%-10s %9s %7s %9s %7s %9s %9s %7s %7s  %-4s %-4s  %s",
             "gate", "cycles", "reset", "open", "share", "must load", "idle", "closed", "open",
             "(a)", "(b)", "instance");
    for (int g = 0; g < Gates; g++) begin
      real share;
      share = (cycles[g] > resets[g]) ? 100.0 * opened[g] / (cycles[g] - resets[g]) : 0.0;
      $display("%-10s %9d %7d %9d %6.2f%% %9d %9d %7d %7d  %-4s %-4s  %s",
               name[g], cycles[g], resets[g], opened[g], share, loads[g], idles[g], misses[g], strays[g],
               (misses[g] == 0 && loads[g] > 0) ? "pass" : "FAIL",
               (strays[g] == 0 && idles[g] > 0) ? "pass" : "FAIL", path[g]);
    end
    $display("");
    for (int g = 0; g < Gates; g++) begin
      if (misses[g] > 0) begin
        $display("FAIL  %s (a): closed in %0d cycles where its registers must load, first at edge %0d",
                 name[g], misses[g], first_miss[g]);
        failures++;
      end
      if (strays[g] > 0) begin
        $display("FAIL  %s (b): open in %0d idle cycles, first at edge %0d", name[g], strays[g], first_stray[g]);
        failures++;
      end
      if (cycles[g] == 0) begin
        $display("FAIL  %s: no cycle after reset was checked", name[g]);
        failures++;
      end
      if (opened[g] == 0) begin
        $display("FAIL  %s: the gate never opens outside reset in the run", name[g]);
        failures++;
      end
      if (loads[g] == 0) begin
        $display("FAIL  %s (a): its registers never must load outside reset, so (a) is not checked", name[g]);
        failures++;
      end
      if (idles[g] == 0) begin
        $display("FAIL  %s (b): its unit is never idle in the run, so (b) is not checked", name[g]);
        failures++;
      end
      if (unknown[g] > 0) begin
        $display("FAIL  %s: a condition is unknown in %0d cycles", name[g], unknown[g]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("GATES PASS (%0d gates)", Gates);
    end else begin
      $display("GATES FAIL (%0d failures)", failures);
      $error("gate checks failed");
    end
  end
'''


def main():
    parser = argparse.ArgumentParser(description='Writes the clock gate monitor from the gate table.')
    parser.add_argument('table')
    parser.add_argument('output')
    parser.add_argument('--bench', default='trakai_rla_tb', help='module that the monitor is bound into')
    arguments = parser.parse_args()

    try:
        gates = []
        for block in read_blocks(arguments.table):
            gates.extend(expand(parse_entry(arguments.table, block), arguments.table))
        if not gates:
            raise TableError(f'{arguments.table}: no gate')
        names = [gate['gate'] for gate in gates]
        for name in names:
            if names.count(name) > 1:
                raise TableError(f'{arguments.table}: gate {name} given twice')
        registers = Registers()
        for gate in gates:
            gate.update(resolve(gate, registers, arguments.table))
    except (OSError, TableError) as error:
        print(f'FAIL  {error}', file=sys.stderr)
        return 1

    with open(arguments.output, 'w') as out:
        write_monitor(gates, registers, arguments.bench, arguments.table, out)
    print(f'{len(gates)} gates, {len(registers.pasts)} history and {len(registers.helds)} state registers')
    return 0


if __name__ == '__main__':
    sys.exit(main())
