include = "signoff/dwo.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/dwo.v"
def = "build/flow/results/sky130hd/dwo/base/6_final.def"
gds = "build/flow/results/sky130hd/dwo/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "idle"
sdc = ["constraints/idle.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after the floorplan; the RTL declares the ports and ties scan_out low"

# scan ports get 40% of the period of the chain's clock in every mode
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
