# Deliberate fault for scripts/gds_xor.py: copies the GDS with one inverter
# moved one site (0.46 um) east, so its base layers differ and the check must fail
import klayout.db as kdb

SITE_UM = 0.46

layout = kdb.Layout()
layout.read(input)
top = layout.top_cell()

# Narrowest inverter, lowest and then leftmost of those
inverters = [instance for instance in top.each_inst()
             if instance.cell.name.startswith("sky130_fd_sc_hd__inv_")]
if not inverters:
    raise RuntimeError("no sky130_fd_sc_hd__inv_* instance in " + top.name)
chosen = min(inverters, key=lambda instance: (instance.cell.bbox().width(),
                                              instance.trans.disp.y, instance.trans.disp.x))
before = chosen.dcplx_trans.disp

chosen.transform(kdb.DTrans(SITE_UM, 0.0))
layout.write(output)
print("GDS: %s at (%.3f, %.3f) um moved to (%.3f, %.3f) um" % (
    chosen.cell.name, before.x, before.y, chosen.dcplx_trans.disp.x, chosen.dcplx_trans.disp.y))
