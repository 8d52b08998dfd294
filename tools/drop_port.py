#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_port.py    Netlist copy with one output port made internal
# -----------------------------------------------------------------------------

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header = re.search(r'\bmodule\s+\S+\s*\((.*?)\);', text, re.S)
    if not header:
        sys.exit(f'drop_port.py: no module header in {source}')
    ports = [name.strip() for name in header.group(1).split(',')]
    if port not in ports:
        sys.exit(f'drop_port.py: {source} has no port {port}')
    kept = ', '.join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r'\boutput(\s+\[[^\]]*\])?\s+' + re.escape(port) + r'\s*;',
                          lambda match: f'wire{match.group(1) or ""} {port};', text, count=1)
    if count != 1:
        sys.exit(f'drop_port.py: no output declaration of {port} in {source}')
    open(target, 'w').write(text)


if __name__ == '__main__':
    main()
