// Partition bench: one simulation top with the slice bench, which drives
// the four partitions from the slice's ports, and the partition port bench,
// which drives one partition on its own ports with its ring looped back.
// A run with +bench=port runs the port bench; any other run runs the slice
// bench. The idle bench keeps its clocks off.
`timescale 1ns / 1ps

module stc_partition_bench;

  stc_slice_tb #(.STANDALONE(1'b0)) slice ();

  stc_partition_port_tb #(.STANDALONE(1'b0)) port ();

endmodule
