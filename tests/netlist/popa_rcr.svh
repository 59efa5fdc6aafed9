// names of popa_rcr in its flat netlist, for the netlist benches
`define NETSIM_TOP popa_rcr
`define NETSIM_IDCODE 32'h3064_0001
`define NETSIM_MBIST_DONE dut.\u_mbist.mbist_done 
`define NETSIM_MBIST_ELEMENT {dut.\u_mbist.element[2] , dut.\u_mbist.element[1] , dut.\u_mbist.element[0] }
