# the netlist runner appends the top, -f and its file list, and plusargs
NETSIM_SIM = poppy sim -nospecify --threads 1 --build-threads 1 --top

# words that make a run write its VCD to $(1). The bench opens the dump itself at the
# request and stops it at done, because -vcd would take the whole bench from time 0.
NETSIM_VCD_ARGS = +activity=$(1)

# the layout databases are in the router's own schema, which only the router reads
NETSIM_LAYOUT = laypnr -exit -no_init -threads 1

# the power estimate's run of the main testbench on a netlist, which appends the top, -f and its file list, and plusargs
POWER_SIM = poppy sim -nospecify --threads 4 --build-threads 4 --timescale 1ns/1ps --top

# words that make that run write the activity of the instance $(2) (dotted path) to $(1) as SAIF
POWER_ACTIVITY_ARGS = --activity $(1) --activity-scope $(2)

POWER_LAYOUT = laypnr -exit -no_init -threads 4
