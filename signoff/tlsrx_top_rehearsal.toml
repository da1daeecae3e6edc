# Block top, rehearsal of the metal revision on the tapeout base: every identity bit flipped once in the base's final
# layout by scripts/identity_flip.py, held to the base by the revision's frozen table
include = ["signoff/tlsrx_top_1g.limits.toml", "signoff/tlsrx_top.sources.toml"]
design = "designs/tlsrx_top_base.json"

[files]
synth = "build/base/tlsrx_top/synth.v"
def = "build/base/rehearsal/tlsrx_top/final.def"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "tlsrx_lane"
lef = "build/base/tlsrx_lane/tlsrx_lane.lef"
gds = "build/base/tlsrx_lane/final.gds"
lib = { slow = "build/base/tlsrx_lane/tlsrx_lane_ss.lib", typical = "build/base/tlsrx_lane/tlsrx_lane_tt.lib", fast = "build/base/tlsrx_lane/tlsrx_lane_ff.lib" }

# A flip moves one V1 via of the bit's net and swaps the two tie cells between the bit's net and its stub. Every
# cell stays where it is, and the comparison counts a via on its cut and on both its metals, so V1, M1 and M2 may
# change on the bit's net alone.
[frozen]
start = "build/base/tlsrx_top/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the rehearsal flips each of the 29 identity bits once and must change no cell and no layer but the via between M1 and M2"
