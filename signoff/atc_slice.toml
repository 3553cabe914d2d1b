# Sign-off of the hardened slice
include = "signoff/atc_slice.limits.toml"
design = "designs/atc_slice.json"

# Layout after the post-route ECO stage (make slice-eco), which writes the final
# stage's names anew; the netlist is synthesis's
[files]
synth = "build/syn_slice/atc_slice.v"
def = "build/flow_slice/atc_slice_6_final.def"
gds = "build/flow_slice/results/asap7/atc_slice/base/6_final.gds"

# The kit's model ORs writes; this one replaces the word
# Port budgets of the slice, derived from the top's floorplan in the
# specification (section Timing budget); every port counts from the mean
# clock arrival at the slice's registers.
[[timing.port]]                # every port: the least budget of any group
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.500]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                # walk requests and configuration: the top's channel register is near
name = "mreq_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                # DMA requests: straight to the top's north pins
name = "req_*"
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.700]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                # DMA responses: straight to the top's north pins
name = "rsp_*"
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.700]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                # fill broadcast from the central channel's register
name = "fill_*"
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                # invalidation broadcast in, done and drained pulses out
name = "inv_*"
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                # reset from the top's synchronizer over the spine, ending at the slice's reset register
name = "rst_n"
input_ns = [0.0, 0.700]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]                # strap pins, tied at the top
name = "slice_id*"
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                # scan: shift paths only, held by case analysis in func
name = "scan_*"
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/atc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atc_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
