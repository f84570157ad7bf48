"""Write a copy of a final netlist in which the NOR2 gate that feeds the ras_ready output register is an
OR2, so that ras_ready rises one tick after the reset, before the row generator runs.

    python3 tests/ras_ready_bad.py NETLIST OUT
"""
import re
import sys

REGISTER = r'\u_raster_writer.ras_ready$_DFF_PP0_'


def main(netlist, out):
    text = open(netlist).read()
    register = re.search(r'^ *sg13g2_\w+ ' + re.escape(REGISTER) + r' +\((.*?)\);', text, re.S | re.M)
    if not register:
        sys.exit(f'{netlist}: no register {REGISTER}')
    data = re.search(r'\.D\(([^()]*)\)', register.group(1))
    if not data:
        sys.exit(f'{netlist}: {REGISTER} has no D pin')
    net = data.group(1).strip()
    driver = re.compile(r'\.Y\(' + re.escape(net) + r' *\)')
    gates = [m for m in re.finditer(r'^( *)sg13g2_nor2_(\d)( +\S+ +\()([^;]*?\);)', text, re.M) if driver.search(m.group(4))]
    if len(gates) != 1:
        sys.exit(f'{netlist}: the D pin of {REGISTER} ({net}) is driven by {len(gates)} NOR2 gates, not 1')
    gate = gates[0]
    edited = f'{gate.group(1)}sg13g2_or2_{gate.group(2)}{gate.group(3)}{driver.sub(f".X({net})", gate.group(4))}'
    with open(out, 'w') as output:
        output.write(text[:gate.start()] + edited + text[gate.end():])
    name = gate.group(3).strip(' (')
    print(f'{name}: sg13g2_nor2_{gate.group(2)} turned into sg13g2_or2_{gate.group(2)}, driving {net} at the D pin of {REGISTER}')


if __name__ == '__main__':
    main(*sys.argv[1:])
