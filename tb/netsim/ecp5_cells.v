// Cell models for the netlist run: the Yosys ECP5 library where it has a model, and
// DP16KD and MULT18X18D here, because the library declares both as black boxes
`include "common_sim.vh"
`include "ccu2c_sim.vh"
`include "DP16KD.v"
`include "MULT18X18D.v"
