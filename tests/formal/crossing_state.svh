// state of u_crossing after 8 cycles in reset, when the crossing is empty and both sides wait for
// each other, and 16 cycles after the release, when the pointers seen across keep it from filling
localparam int SETTLE_CYCLES = 16;

function automatic logic [3:0] binary(input logic [3:0] gray);
    binary = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
endfunction

logic [3:0] write_synced1;
logic [3:0] write_synced2;
logic [3:0] read_synced1;
logic [3:0] read_synced2;

assign write_synced1 = binary(u_crossing.u_write_gray_sync.stage1);
assign write_synced2 = binary(u_crossing.u_write_gray_sync.stage2);
assign read_synced1 = binary(u_crossing.u_read_gray_sync.stage1);
assign read_synced2 = binary(u_crossing.u_read_gray_sync.stage2);

logic in_reset;
logic settled;

assign in_reset = !ANY_CLOCKS && !ANY_RESET && active_cycles >= 5'(HOLD_CYCLES);
assign settled = !ANY_CLOCKS && !ANY_RESET && released >= 5'(SETTLE_CYCLES);

always_comb begin
    if (!ANY_CLOCKS && !ANY_RESET) begin
        assert (u_crossing.write_gray == (u_crossing.write_pointer ^ (u_crossing.write_pointer >> 1)));
        assert (u_crossing.read_gray == (u_crossing.read_pointer ^ (u_crossing.read_pointer >> 1)));
    end
    if (in_reset) begin
        assert (capture_rst && stream_rst);
        assert (u_crossing.write_pointer == 4'd0 && u_crossing.read_pointer == 4'd0);
        assert (u_crossing.u_write_gray_sync.stage1 == 4'd0 && u_crossing.u_write_gray_sync.stage2 == 4'd0);
        assert (u_crossing.u_read_gray_sync.stage1 == 4'd0 && u_crossing.u_read_gray_sync.stage2 == 4'd0);
        assert (u_crossing.write_held && u_crossing.read_held);
        assert (u_crossing.u_write_held_sync.stage1 && u_crossing.u_write_held_sync.stage2);
        assert (u_crossing.u_read_held_sync.stage1 && u_crossing.u_read_held_sync.stage2);
        assert (u_crossing.write_wait && u_crossing.read_wait);
        assert (u_crossing.read_seen && u_crossing.write_seen);
        assert (!u_crossing.read_valid);
    end
    if (settled) begin
        assert (!capture_rst && !stream_rst);
        assert (active || !(main_rst || main_rst_dfe || dfe_rst || dfe_rst_clk));
        assert (!u_crossing.write_held && !u_crossing.read_held);
        assert (!u_crossing.u_write_held_sync.stage1 && !u_crossing.u_write_held_sync.stage2);
        assert (!u_crossing.u_read_held_sync.stage1 && !u_crossing.u_read_held_sync.stage2);
        assert (!u_crossing.write_wait && !u_crossing.read_wait);
        assert (!u_crossing.read_seen && !u_crossing.write_seen);
        assert (4'(u_crossing.write_pointer - write_synced1) <= 4'd1);
        assert (4'(write_synced1 - write_synced2) <= 4'd1);
        assert (4'(write_synced2 - u_crossing.read_pointer) <= 4'd1);
        assert (4'(u_crossing.read_pointer - read_synced1) <= 4'd2);
        assert (4'(read_synced1 - read_synced2) <= 4'd2);
        assert (4'(u_crossing.write_pointer - read_synced2) <= 4'd6);
    end
end
