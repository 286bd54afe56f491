#!/usr/bin/env python3
"""Two-state Verilog models of standard cells, written from their Liberty functions.

usage: activity_cells.py OUTPUT LIBERTY...
"""

import gzip
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', re.M)
PIN = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{')
FF = re.compile(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}')


def attribute(text, name):
    match = re.search(r'(?<![\w])' + name + r'\s*:\s*"?([^";]*)"?\s*;', text)
    return match.group(1).strip() if match else None


def expression(function, names):
    """Liberty's boolean syntax in Verilog, from the names that the cell has."""
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    for token in re.findall(r'[A-Za-z_]\w*|\S', text):
        if token not in names and token not in '~&|^()01':
            raise ValueError(f'{token} in "{function}"')
    return text


def model(name, body):
    """A module for one cell, or None where the cell has what is not modelled here."""
    if re.search(r'\b(latch|statetable)\s*\(', body) and 'clock_gating_integrated_cell' not in body:
        return None
    starts = [match for match in PIN.finditer(body)]
    pins = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(body)
        pins[match.group(1)] = body[match.end():end]
    directions = {pin: attribute(text, 'direction') for pin, text in pins.items()}
    inputs = [pin for pin, direction in directions.items() if direction == 'input']
    outputs = [pin for pin, direction in directions.items() if direction == 'output']
    lines = []

    gating = attribute(body, 'clock_gating_integrated_cell')
    if gating is not None:
        # the enable is held by a latch that is open while the clock is low
        if gating not in ('latch_posedge', 'latch_posedge_precontrol'):
            return None
        clock = [pin for pin in inputs if attribute(pins[pin], 'clock_gate_clock_pin') == 'true']
        enables = [pin for pin in inputs if attribute(pins[pin], 'clock_gate_enable_pin') == 'true'
                   or attribute(pins[pin], 'clock_gate_test_pin') == 'true']
        gated = [pin for pin in outputs if attribute(pins[pin], 'clock_gate_out_pin') == 'true']
        if len(clock) != 1 or not enables or len(gated) != 1 or len(outputs) != 1:
            return None
        lines.append('  reg enabled;')
        lines.append(f'  always_latch if (!{clock[0]}) enabled = {" | ".join(enables)};')
        lines.append(f'  assign {gated[0]} = {clock[0]} & enabled;')
    else:
        names = set(inputs)
        functions = {pin: attribute(pins[pin], 'function') for pin in outputs}
        if None in functions.values():
            return None
        for match in FF.finditer(body):
            state, inverse, text = match.groups()
            if attribute(text, 'clear') or attribute(text, 'preset'):
                return None
            clocked_on = re.fullmatch(r'(!?)\s*(\w+)', attribute(text, 'clocked_on') or '')
            next_state = attribute(text, 'next_state')
            if not clocked_on or clocked_on.group(2) not in inputs or next_state is None:
                return None
            edge = 'negedge' if clocked_on.group(1) else 'posedge'
            lines.append(f'  reg {state};')
            if any(re.search(rf'\b{inverse}\b', function) for function in functions.values()):
                lines.append(f'  wire {inverse} = ~{state};')
            lines.append(f'  always @({edge} {clocked_on.group(2)}) {state} <= {expression(next_state, names)};')
            names |= {state, inverse}
        for pin, function in functions.items():
            lines.append(f'  assign {pin} = {expression(function, names)};')

    ports = [f'input {pin}' for pin in inputs] + [f'output {pin}' for pin in outputs]
    return '\n'.join([f'module {name} ({", ".join(ports)});'] + lines + ['endmodule', ''])


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip())
    modules = {}
    skipped = []
    for path in sys.argv[2:]:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S).replace('\\\n', ' ')
        cells = list(CELL.finditer(text))
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            try:
                module = model(match.group(1), text[match.end():end])
            except ValueError as error:
                sys.exit(f'{path}: cell {match.group(1)}: can\'t read {error}')
            if module is None:
                skipped.append(match.group(1))
            else:
                modules[match.group(1)] = module
    if not modules:
        sys.exit('no cell modelled')
    with open(sys.argv[1], 'w') as output:
        output.write(f'// written by tools/activity_cells.py from {len(sys.argv) - 2} Liberty files\n')
        output.write(f'// not modelled: {" ".join(sorted(skipped)) or "none"}\n\n')
        output.write('\n'.join(modules[name] for name in sorted(modules)))
    print(f'{sys.argv[1]}: {len(modules)} cells, {len(skipped)} not modelled')


if __name__ == '__main__':
    main()
