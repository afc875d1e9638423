"""Timing arcs of one input pin in the block's Liberty model.

The interface (section Resets) has hresetn rise synchronously to hclk, so
each corner's Liberty model must give the pin a setup check and a hold check
on hclk (timing_type setup_rising and hold_rising, related_pin "hclk"). The
script fails when a model lacks either arc, names no such pin, or cannot be
read.

Usage: python3 checks/liberty_arcs.py --pin hresetn --clock hclk LIB [LIB ...]
"""
import argparse
import gzip
import re
import sys


def pin_block(text, pin):
    """Return the text of pin(PIN) { ... }, or None."""
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not match:
        return None
    depth, start = 1, match.end()
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start:index]
    return None


def arcs(block):
    """Return (related_pin, timing_type) of every timing() group in a pin block."""
    found = []
    for group in re.finditer(r'\btiming\s*\(\s*\)\s*\{', block):
        body = block[group.end():group.end() + 4000]
        related = re.search(r'related_pin\s*:\s*"?([\w\[\]]+)"?', body)
        kind = re.search(r'timing_type\s*:\s*"?(\w+)"?', body)
        if related and kind:
            found.append((related.group(1), kind.group(1)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--pin', required=True)
    parser.add_argument('--clock', required=True)
    parser.add_argument('libs', nargs='+')
    args = parser.parse_args()
    failures = 0
    for path in args.libs:
        try:
            opener = gzip.open if path.endswith('.gz') else open
            with opener(path, 'rt') as handle:
                text = handle.read()
        except OSError as error:
            print(f'FAIL liberty_arcs: cannot read {path}: {error}')
            failures += 1
            continue
        block = pin_block(text, args.pin)
        if block is None:
            print(f'FAIL liberty_arcs: {path} has no pin {args.pin}')
            failures += 1
            continue
        found = set(arcs(block))
        for kind in ('setup_rising', 'hold_rising'):
            if (args.clock, kind) in found:
                print(f'liberty_arcs: {path}: {args.pin} has {kind} on {args.clock}')
            else:
                print(f'FAIL liberty_arcs: {path}: {args.pin} has no {kind} arc on {args.clock}')
                failures += 1
    if failures:
        print(f'FAIL liberty_arcs: {failures} missing arcs or unread models')
        return 1
    print(f'PASS liberty_arcs: {args.pin} has setup and hold arcs on {args.clock} in {len(args.libs)} models')
    return 0


if __name__ == '__main__':
    sys.exit(main())
