// Path state held in a rotating ring, read at fixed places and written at one.
module tx_path_ring #(
  parameter int ENTRIES = 4,
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             rotate,
  input  logic [WIDTH-1:0] write_value,        // base as it moves to the write place
  output logic [WIDTH-1:0] head,               // entry of the byte in its first stage
  output logic [WIDTH-1:0] third,              // entry of the byte in its third stage
  output logic [WIDTH-1:0] base,               // entry of the byte in its last stage
  output logic [WIDTH-1:0] entries [ENTRIES]
);

  logic [WIDTH-1:0] entry [ENTRIES];
  logic             ring_clock;

  // ROTATION
  // The entries move only when the ring rotates, so one gate clocks them all.
  clock_gate u_clock_gate (
    .clock      (clock),
    .enable     (rotate),
    .test_enable(scan_en),
    .gated_clock(ring_clock)
  );

  always_ff @(posedge ring_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry[i] <= i == ENTRIES - 3 ? write_value : entry[(i+1)%ENTRIES];
      end
    end
  end

  // ACCESS PLACES
  assign entries = entry;
  assign head = entry[0];
  assign third = entry[ENTRIES-1];
  assign base = entry[ENTRIES-2];

endmodule
