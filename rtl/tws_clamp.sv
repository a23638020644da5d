// Isolation clamps on every heap output, placed in the always-on region beside the heap fence

module tws_clamp (
  input  logic        enable,

  input  logic        heap_full,
  input  logic        heap_root_valid,
  input  logic [63:0] heap_root_entry,
  input  logic        heap_root_due,
  input  logic        heap_root_near,
  input  logic [1:0]  heap_top_valid,
  input  logic [43:0] heap_top_key,
  input  logic        heap_busy,
  input  logic [8:0]  heap_count,

  output logic        full,
  output logic        root_valid,
  output logic [63:0] root_entry,
  output logic        root_due,
  output logic        root_near,
  output logic [1:0]  top_valid,
  output logic [43:0] top_key,
  output logic        busy,
  output logic [8:0]  count
);

  logic pass;

  assign pass = ~enable;

  // Full is clamped high so that no insert reaches an isolated heap, and everything else low
  assign full = heap_full | enable;
  assign root_valid = heap_root_valid & pass;
  assign root_entry = heap_root_entry & {64{pass}};
  assign root_due = heap_root_due & pass;
  assign root_near = heap_root_near & pass;
  assign top_valid = heap_top_valid & {2{pass}};
  assign top_key = heap_top_key & {44{pass}};
  assign busy = heap_busy & pass;
  assign count = heap_count & {9{pass}};

endmodule
