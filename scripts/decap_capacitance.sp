* small-signal capacitance between VDD and VSS of the kit's decap cells at 1.2 V, typical corner
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice

X4 vdd4 0 sg13g2_decap_4
X8 vdd8 0 sg13g2_decap_8
V4 vdd4 0 dc 1.2 ac 1
V8 vdd8 0 dc 1.2 ac 1

.control
ac lin 1 1e6 1e6
let decap_4_ff = -imag(i(V4)) / (2 * pi * 1e6) * 1e15
let decap_8_ff = -imag(i(V8)) / (2 * pi * 1e6) * 1e15
print decap_4_ff decap_8_ff
.endc
.end
