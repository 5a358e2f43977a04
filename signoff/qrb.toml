include = "signoff/qrb.limits.toml"
design = "design.json"
# 94,000 cells and ten macros: every tool of the run gets four times its time-out
patience = 4

# -D synth=FILE times another netlist, for an early run; -D flow=DIR judges the
# final database and GDS of another flow folder (make passes its FLOW_DIR)
[vars]
synth = "build/flow/1_synth.v"
flow = "build/flow"

[files]
synth = "$synth"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qrb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrb_shift.sdc"]

# SRAM of the command queues and write buffer, typical Liberty only
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/model/fakeregfile_128x64.sv"]

[[allow]]
what = "constant_output"
names = ["d2d_flit[79]", "d2d_flit[255]", "d2d_flit[254]", "d2d_flit[253]", "d2d_flit[252]",
         "d2d_flit[251]", "d2d_flit[250]", "d2d_flit[249]", "d2d_flit[248]"]
reason = "reserved bits of the flit, driven 0 as doc/interface.rst (Flit format) specifies"

[[allow]]
what = "constant_output"
names = ["d2d_flit[247]"]
reason = "bit 7 of beat_tag: tags run from 0 to NUM_TAGS + 2 (98), as doc/interface.rst (Tags and completions) states, and the write buffer keeps seven bits of each"

[[allow]]
what = "constant_output"
names = ["sb_resp[0]"]
reason = "sb_resp is 0 (OKAY) or 2 (SLVERR) only, as doc/interface.rst (south edge) specifies, so bit 0 is driven 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched into 16 chains after placement, so the RTL ties scan_out low"
