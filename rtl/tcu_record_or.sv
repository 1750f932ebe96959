// One link of a column's record OR chain, placed in the channel above its tile.
(* keep_hierarchy *)
module tcu_record_or (
  input  logic [215:0] tile_record,
  input  logic [215:0] below,
  output logic [215:0] record
);

  assign record = tile_record | below;

endmodule
