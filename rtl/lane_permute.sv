// Crossbar from physical to logical lanes, and the inverse map for slips.
module lane_permute (
  input  logic [7:0][47:0] phys_word,
  input  logic [7:0]       phys_valid,
  input  logic [7:0][2:0]  lane_map,       // physical lane of each logical lane
  input  logic [7:0]       logical_slip,
  output logic [7:0][47:0] logical_word,
  output logic [7:0]       logical_valid,
  output logic [7:0]       phys_slip
);

  // WORDS
  for (genvar lane = 0; lane < 8; lane++) begin : g_logical
    assign logical_word[lane]  = phys_word[lane_map[lane]];
    assign logical_valid[lane] = phys_valid[lane_map[lane]];
  end

  // SLIPS
  // A physical lane takes the slip requests of the lowest logical lane that the map routes it to, and
  // no other. A second reader of a lane then never moves the words under the first one's reference.
  // The owner term comes from the map register alone, so it is settled before the slip requests.
  logic [7:0] owner;   // logical lane l is the lowest that names LANE_MAP[l]

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      owner[lane] = 1'b1;
      for (int lower = 0; lower < lane; lower++) begin
        if (lane_map[lower] == lane_map[lane]) owner[lane] = 1'b0;
      end
    end
  end

  for (genvar phys = 0; phys < 8; phys++) begin : g_physical
    logic [7:0] request;

    for (genvar lane = 0; lane < 8; lane++) begin : g_request
      assign request[lane] = logical_slip[lane] & owner[lane] & (lane_map[lane] == 3'(phys));
    end

    assign phys_slip[phys] = |request;
  end

endmodule
