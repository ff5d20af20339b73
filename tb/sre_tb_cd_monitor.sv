module sre_tb_cd_monitor (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  input  logic [7:0]   tuser,
  output logic         tready
);

  realtime      skew = 0.1ns;
  int           ready_percent = 100;
  bit           check_data = 1;
  bit           hold_last = 0;
  realtime      taken_time = 0;
  int           errors = 0;
  int           mismatches = 0;
  longint       beats = 0;
  longint       frames = 0;
  int           beat_in_frame = 0;
  bit           armed = 0;
  bit           stalled = 0;
  logic [136:0] stalled_beat = '0;
  logic [7:0]   frame_user = '0;
  logic [136:0] expected[$];
  logic [7:0]   frame_users[$];

  initial
    tready = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("error %0t: corrected stream %s", $realtime, message);
  endtask

  // a reset cuts the frame in flight
  always @(negedge reset_n) begin
    armed = 1'b1;
    stalled = 1'b0;
    beat_in_frame = 0;
  end

  always @(posedge clk) begin
    logic [136:0] beat;
    logic [136:0] want;

    beat = {tlast, tuser, tdata};
    if (armed && reset_n) begin

      // held while stalled
      if (stalled && !tvalid)
        fail("TVALID fell while TREADY was low");
      else if (stalled && beat != stalled_beat)
        fail("TDATA, TUSER or TLAST changed while TREADY was low");

      if (tvalid && tready) begin
        taken_time = $realtime;
        if (expected.size() == 0) begin
          fail($sformatf("beat %0d of frame %0d was not expected", beat_in_frame, frames));
        end
        else begin
          want = expected.pop_front();
          if (!check_data)
            want[127:0] = tdata;
          if (beat != want) begin
            mismatches++;
            if (mismatches <= 4)
              fail($sformatf("beat %0d of frame %0d: got last %0d user 0x%02h data 0x%032h, want last %0d user 0x%02h data 0x%032h",
                             beat_in_frame, frames, tlast, tuser, tdata, want[136], want[135:128], want[127:0]));
            else
              errors++;
          end
        end
        if (tlast != (beat_in_frame == 255))
          fail($sformatf("TLAST is %0d on beat %0d", tlast, beat_in_frame));
        if (beat_in_frame == 0)
          frame_user = tuser;
        else if (tuser[7:1] != frame_user[7:1])
          fail($sformatf("TUSER 0x%02h on beat %0d differs from 0x%02h on beat 0", tuser, beat_in_frame, frame_user));
        beats++;
        beat_in_frame++;
        if (beat_in_frame == 256) begin
          frames++;
          frame_users.push_back(frame_user);
          beat_in_frame = 0;
        end
      end

      stalled = tvalid && !tready;
      stalled_beat = beat;
    end

    // a last beat can be held until the bench lets it go
    #(skew);
    tready = ready_percent >= 100 || $urandom_range(99) < ready_percent;
    if (hold_last && tvalid && tlast)
      tready = 1'b0;
  end

endmodule
