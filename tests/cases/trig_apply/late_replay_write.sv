  // Planted: the replay buffer written one clock after the SET's pop, as the settings are
  logic        replay_late;
  logic [5:0]  replay_late_addr;
  logic [39:0] replay_late_word;

  always_ff @(posedge clk) begin
    replay_late      <= !rst && cmd_pop && cmd_kind == CMD_SET && cmd_field < 8'h50;
    replay_late_addr <= replay_count;
    replay_late_word <= {cmd_field, cmd_value};
    if (replay_late) replay_mem[replay_late_addr] <= replay_late_word;
  end
