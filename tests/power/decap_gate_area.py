#!/usr/bin/env python3
"""Drawn gate area of the kit's decap cells and its oxide capacitance from the typical low-voltage models."""
import os
import re
import sys

import klayout.db as db

kit = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2')
layout = db.Layout()
layout.read(os.path.join(kit, 'libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds'))
activ, gatpoly, nwell, boundary = (layout.layer(*pair) for pair in ((1, 0), (5, 0), (31, 0), (189, 4)))

# oxide thickness of the lv devices, the same in every bin of the parameter file
parameters = open(os.path.join(kit, 'libs.tech/ngspice/models/sg13g2_moslv_parm.lib')).read()
oxide_f_per_um2 = {}
for device in ('nmos', 'pmos'):
    thickness = set(re.findall(rf"toxo\s*=\s*'([0-9.eE+-]+)\*sg13g2_lv_{device}_toxo'", parameters))
    permittivity = set(re.findall(r"epsroxo\s*=\s*([0-9.]+)", parameters))
    if len(thickness) != 1 or len(permittivity) != 1:
        sys.exit(f'no single toxo or epsroxo for lv {device}: {thickness} {permittivity}')
    oxide_f_per_um2[device] = 8.854e-12 * float(permittivity.pop()) / float(thickness.pop()) * 1e-12

print('cell             cell um2  nmos gate um2  pmos gate um2  Cox fF/um2 n/p  C oxide fF  per cell um2')
for name in ('sg13g2_decap_4', 'sg13g2_decap_8'):
    cell = layout.cell(name)
    shapes = {layer: db.Region(cell.begin_shapes_rec(layer)) for layer in (activ, gatpoly, nwell, boundary)}
    gates = shapes[activ] & shapes[gatpoly]
    square_um = layout.dbu ** 2
    pmos_area = (gates & shapes[nwell]).area() * square_um
    nmos_area = (gates - shapes[nwell]).area() * square_um
    cell_area = shapes[boundary].area() * square_um
    if nmos_area == 0 or pmos_area == 0 or cell_area == 0:
        sys.exit(f'{name}: no gate or no boundary found')
    capacitance_ff = (nmos_area * oxide_f_per_um2['nmos'] + pmos_area * oxide_f_per_um2['pmos']) * 1e15
    print(f"{name}  {cell_area:8.4f}  {nmos_area:13.3f}  {pmos_area:13.3f}  "
          f"{oxide_f_per_um2['nmos'] * 1e15:6.2f} {oxide_f_per_um2['pmos'] * 1e15:6.2f}  "
          f"{capacitance_ff:10.2f}  {capacitance_ff / cell_area:12.2f}")
