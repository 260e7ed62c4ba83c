// sizes shared by the top and the partitions
localparam integer N_PARK = 16;
localparam integer CMD_SLOTS = 2;
localparam integer RD_SKID = 8;
localparam integer RECUR_CYCLES = 24;
localparam integer GUARD = 8;
