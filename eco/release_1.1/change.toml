# Release 1.1 on release 1.0's routed layout: the SATURATED counter and its pulse, the read of offset 0x014 and
# its decode. Every register whose next state the RTL change alters is listed; the sign-off equivalence of the
# patched layout with the resynthesised netlist holds the list to the RTL.
prefix = "patch_1_1_"

# the register read mux gains offset 0x014, and the bridge maps it
changed = ["u_bridge.error_q", "u_bridge.response_rdata[*]"]

# New sequential cells stand beside their reference, and take the reference's clock (where the new netlist
# clocks them from the clock port) and scan enable nets. Flops go into the scan chain after scan_after.
[[new]]
cells = "u_regs.u_saturated_gate.u_icg"
like = "u_regs.u_overrun_gate.u_icg"

[[new]]
cells = "u_regs.saturated_count[*]"
like = "u_regs.overrun_count[*]"
scan_after = "u_regs.overrun_count[31]"

[[new]]
cells = "u_jets.saturated"
like = "u_jets.scaled_valid"
scan_after = "u_jets.scaled_valid"

[scan]
map = { DFFHQNx1 = "SDFHx1", DFFHQNx2 = "SDFHx2", DFFHQNx3 = "SDFHx3" }

# Spare groups for later metal-only changes, each with its inputs on one tie-low cell. The kit has no two-input
# multiplexer, so an AO22 with one of the inverters serves as one. The spare flop's clock pin is on the tree of the
# clock port named here, at the nearest ungated leaf, so that it is timed and ready for use.
[spares]
clock = "clk"
tie = "TIELOx1_ASAP7_75t_L"
cells = ["INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_L", "BUFx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_L",
  "NAND2x1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L",
  "AOI21x1_ASAP7_75t_L", "OAI21x1_ASAP7_75t_L", "AOI22x1_ASAP7_75t_L", "OAI22x1_ASAP7_75t_L",
  "AO22x1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L"]
grid = [5, 3]
grid_margin = 12.0
unit_groups = { merge = 3, subtraction = 3, bridge = 3, ingress = 3 }

[spares.units]
merge = ["u_merge."]
subtraction = ["u_jets."]
bridge = ["u_bridge.", "u_regs."]
ingress = ["u_ingress."]
