"""Egress unit with its buffer SRAM taken out: the macro's inputs become outputs and its read
data an input, so that two versions of the unit can be compared register by register.

usage: sram_ports.py SOURCE MODULE_NAME OUTPUT
"""

import re
import sys

source, name, output = sys.argv[1:]
text = open(source).read()
text = text.replace('module cmp_egress', f'module {name}', 1)
text, ports = re.subn(r'input  logic                 count_ready\n\);',
                      'input  logic                 count_ready,\n'
                      '  output logic                 sram_enable,\n'
                      '  output logic                 sram_write,\n'
                      '  output logic [7:0]           sram_address,\n'
                      '  output logic [63:0]          sram_wdata,\n'
                      '  input  logic [63:0]          sram_rdata\n);', text)
text, macros = re.subn(r'  sram_256x64 u_buffer \(.*?\n  \);\n',
                       '  assign sram_enable = buffer_enable;\n'
                       '  assign sram_write = buffer_write;\n'
                       '  assign sram_address = buffer_address;\n'
                       '  assign sram_wdata = beat_data[write_lane];\n'
                       '  assign buffer_rdata = sram_rdata;\n', text, flags=re.S)
if ports != 1 or macros != 1:
    sys.exit(f'{source}: the port list or the SRAM instance was not found')
open(output, 'w').write(text)
