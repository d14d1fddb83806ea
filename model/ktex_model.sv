// Reference model of Kariba-TEX, used by the testbench as its scoreboard
package ktex_model;

  import ktex_pkg::*;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int HIT_BOUND = 15;
  localparam int LANES = 4;

  // A fill response waits at most this many cycles in the cmap for its bank.
  localparam int WRITE_WAIT = 4;

  // With fill_req_ready high for this many cycles, every MSHR taken before
  // them has been requested, since at most 16 requests can queue.
  localparam int REQUEST_CYCLES = 40;

  typedef bit [TAP_PORT_BITS-1:0] beat_t;
  typedef beat_t beat_q_t[$];

  typedef struct {
    bit       clamp_en;
    bit [2:0] max_aniso;
    bit [7:0] lod_bias;
  } config_t;

  typedef struct {
    bit [15:0] u;
    bit [15:0] v;
    bit [15:0] du;
    bit [15:0] dv;
    bit [7:0]  lod;
    bit [2:0]  aniso;
    bit        trilinear;
    bit [19:0] reserved;
    bit [31:0] region;
  } pixel_t;

  // failures
  int failures = 0;
  int failure_limit = 8;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0t ps: %s", $time, message);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $fatal(1);
    end
  endfunction

  // configuration
  function automatic config_t ctrl_config(bit [31:0] ctrl);
    config_t c;
    c.clamp_en = ctrl[0];
    c.max_aniso = ctrl[6:4];
    c.lod_bias = ctrl[15:8];
    return c;
  endfunction

  // pixel records
  function automatic bit [PIXEL_BITS-1:0] pack_pixel(pixel_t p);
    bit [PIXEL_BITS-1:0] record;
    record = '0;
    record[PX_U_LSB +: 16] = p.u;
    record[PX_V_LSB +: 16] = p.v;
    record[PX_DU_LSB +: 16] = p.du;
    record[PX_DV_LSB +: 16] = p.dv;
    record[PX_LOD_LSB +: 8] = p.lod;
    record[PX_ANISO_LSB +: 3] = p.aniso;
    record[PX_TRI_BIT] = p.trilinear;
    record[95:76] = p.reserved;
    record[PX_REGION_LSB +: 32] = p.region;
    return record;
  endfunction

  function automatic pixel_t unpack_pixel(bit [PIXEL_BITS-1:0] record);
    pixel_t p;
    p.u = record[PX_U_LSB +: 16];
    p.v = record[PX_V_LSB +: 16];
    p.du = record[PX_DU_LSB +: 16];
    p.dv = record[PX_DV_LSB +: 16];
    p.lod = record[PX_LOD_LSB +: 8];
    p.aniso = record[PX_ANISO_LSB +: 3];
    p.trilinear = record[PX_TRI_BIT];
    p.reserved = record[95:76];
    p.region = record[PX_REGION_LSB +: 32];
    return p;
  endfunction

  // clamp-map addressing
  function automatic bit [LINE_ADDR_BITS-1:0] line_of(bit [31:0] region);
    return region[31:3];
  endfunction

  function automatic int word_of(bit [31:0] region);
    return int'(region[2:0]);
  endfunction

  function automatic bit [1:0] bank_of(bit [LINE_ADDR_BITS-1:0] line);
    return line[1:0] ^ line[3:2] ^ line[5:4] ^ line[7:6] ^ line[9:8];
  endfunction

  function automatic bit [7:0] index_of(bit [LINE_ADDR_BITS-1:0] line);
    return line[9:2];
  endfunction

  function automatic bit [TAG_BITS-1:0] tag_of(bit [LINE_ADDR_BITS-1:0] line);
    return line[28:10];
  endfunction

  function automatic int slot_of(bit [LINE_ADDR_BITS-1:0] line);
    return int'({bank_of(line), index_of(line)});
  endfunction

  function automatic bit [LINE_ADDR_BITS-1:0] make_line(bit [TAG_BITS-1:0] tag, bit [7:0] index,
                                                        bit [1:0] bank);
    bit [LINE_ADDR_BITS-1:0] line;
    line[28:10] = tag;
    line[9:2] = index;
    line[1:0] = bank ^ index[1:0] ^ index[3:2] ^ index[5:4] ^ index[7:6];
    return line;
  endfunction

  function automatic int minlod_of(bit [63:0] value, int word);
    return int'(value[8 * word +: 8]);
  endfunction

  // levels
  function automatic int biased_lod(pixel_t p, config_t c);
    int level;
    level = int'(p.lod) + int'($signed(c.lod_bias));
    if (level < 0)
      return 0;
    if (level > 255)
      return 255;
    return level;
  endfunction

  function automatic bit clamp_raises(pixel_t p, config_t c, int minlod);
    return c.clamp_en && minlod > biased_lod(p, c);
  endfunction

  function automatic int issue_lod(pixel_t p, config_t c, bit clamped, int minlod);
    int level;
    level = biased_lod(p, c);
    if (clamped && c.clamp_en && minlod > level)
      level = minlod;
    return level;
  endfunction

  function automatic int probe_count(pixel_t p, config_t c);
    int a;
    a = int'(p.aniso);
    if (int'(c.max_aniso) < a)
      a = int'(c.max_aniso);
    if (a > 4)
      a = 4;
    return 1 << a;
  endfunction

  function automatic bit [TAP_BITS-1:0] make_tap(int weight, int vfrac, int ufrac, int vint, int uint,
                                                 int level, bit last, int kind);
    bit [TAP_BITS-1:0] tap;
    tap = '0;
    tap[TAP_WEIGHT_LSB +: 10] = weight[9:0];
    tap[TAP_VFRAC_LSB +: 4] = vfrac[3:0];
    tap[TAP_UFRAC_LSB +: 4] = ufrac[3:0];
    tap[TAP_VINT_LSB +: 11] = vint[10:0];
    tap[TAP_UINT_LSB +: 11] = uint[10:0];
    tap[TAP_LEVEL_LSB +: 4] = level[3:0];
    tap[TAP_LAST_BIT] = last;
    tap[TAP_KIND_LSB +: 2] = kind[1:0];
    tap[TAP_VALID_BIT] = 1'b1;
    return tap;
  endfunction

  function automatic beat_t confirm_beat();
    beat_t beat;
    beat = '0;
    beat[TAP_VALID_BIT] = 1'b1;
    beat[TAP_KIND_LSB +: 2] = KIND_CONFIRM;
    beat[TAP_LAST_BIT] = 1'b1;
    return beat;
  endfunction

  // Taps of one issue at level lodc, grouped two probes to a beat
  function automatic void issue_beats(pixel_t p, config_t c, int kind, int lodc, output beat_q_t beats);
    bit [TAP_BITS-1:0] taps[$];
    int level0;
    int fraction;
    int a;
    int probes;
    int per_probe;
    int weight_sum;
    bit two_levels;

    level0 = lodc >> 4;
    fraction = lodc & 15;
    two_levels = p.trilinear && fraction != 0 && level0 < 15;
    per_probe = two_levels ? 2 : 1;
    probes = probe_count(p, c);
    a = $clog2(probes);

    // taps in issue order
    for (int k = 0; k < probes; k++) begin
      int offset;
      int uk;
      int vk;
      int probe_weight;
      offset = 2 * k + 1 - probes;
      uk = (int'(p.u) + ((offset * int'($signed(p.du))) >>> 1)) & 16'hffff;
      vk = (int'(p.v) + ((offset * int'($signed(p.dv))) >>> 1)) & 16'hffff;
      if (probes == 1)
        probe_weight = 32768;
      else
        probe_weight = (probes - (offset < 0 ? -offset : offset)) << (16 - 2 * a);
      for (int j = 0; j < per_probe; j++) begin
        int level;
        int level_weight;
        int ut;
        int vt;
        int product;
        level = level0 + j;
        if (!two_levels)
          level_weight = 32768;
        else if (j == 0)
          level_weight = (16 - fraction) * 2048;
        else
          level_weight = fraction * 2048;
        ut = ((uk >> level) - 8) & 16'hffff;
        vt = ((vk >> level) - 8) & 16'hffff;
        product = int'((longint'(probe_weight) * longint'(level_weight)) >> 15) & 16'hffff;
        taps.push_back(make_tap(product >> 6, vt & 15, ut & 15, (vt >> 4) & 11'h7ff, (ut >> 4) & 11'h7ff,
                                level, 1'b0, kind));
      end
    end

    // the last tap takes what is left of 1.0
    weight_sum = 0;
    for (int i = 0; i + 1 < taps.size(); i++)
      weight_sum += int'(taps[i][TAP_WEIGHT_LSB +: 10]);
    taps[taps.size() - 1][TAP_WEIGHT_LSB +: 10] = 10'(512 - weight_sum);
    taps[taps.size() - 1][TAP_LAST_BIT] = 1'b1;

    // beats
    beats = {};
    for (int first = 0; first < taps.size(); first += 2 * per_probe) begin
      beat_t beat;
      beat = '0;
      for (int s = 0; s < 2 * per_probe && first + s < taps.size(); s++)
        beat[s * TAP_BITS +: TAP_BITS] = taps[first + s];
      beats.push_back(beat);
    end
  endfunction

  function automatic string tap_text(bit [TAP_BITS-1:0] tap);
    if (!tap[TAP_VALID_BIT])
      return "-";
    return $sformatf("k%0d L%0d u%0d.%0d v%0d.%0d w%0d%s", tap[TAP_KIND_LSB +: 2], tap[TAP_LEVEL_LSB +: 4],
                     tap[TAP_UINT_LSB +: 11], tap[TAP_UFRAC_LSB +: 4], tap[TAP_VINT_LSB +: 11],
                     tap[TAP_VFRAC_LSB +: 4], tap[TAP_WEIGHT_LSB +: 10], tap[TAP_LAST_BIT] ? " last" : "");
  endfunction

  function automatic string beat_text(beat_t beat);
    string text;
    text = "";
    for (int s = 0; s < TAP_SLOTS; s++)
      text = {text, s == 0 ? "" : " | ", tap_text(beat[s * TAP_BITS +: TAP_BITS])};
    return text;
  endfunction

  function automatic string pixel_text(pixel_t p);
    return $sformatf("u=%h v=%h du=%h dv=%h lod=%h aniso=%0d tri=%0d region=%h", p.u, p.v, p.du, p.dv, p.lod,
                     p.aniso, p.trilinear, p.region);
  endfunction

  // Compare one beat, ignoring the contents of empty slots
  function automatic bit beat_matches(beat_t expected, beat_t actual);
    for (int s = 0; s < TAP_SLOTS; s++) begin
      bit [TAP_BITS-1:0] want;
      bit [TAP_BITS-1:0] got;
      want = expected[s * TAP_BITS +: TAP_BITS];
      got = actual[s * TAP_BITS +: TAP_BITS];
      if (want[TAP_VALID_BIT] != got[TAP_VALID_BIT])
        return 0;
      if (want[TAP_VALID_BIT] && want != got)
        return 0;
    end
    return 1;
  endfunction

  // Shadow of the clamp-map cache, built from the fill port and the
  // invalidates. It knows every fill the responder returned and when, and
  // from that says which lookups must hit, which must miss, and which line
  // values a pixel can have been given.
  typedef struct {
    bit [LINE_ADDR_BITS-1:0] line;
    int                      mshr;
    longint                  requested;
    longint                  responded;
    longint                  written_by;
    longint                  taken_after;
    bit [63:0]               value;
  } fill_t;

  typedef struct {
    longint written;
    longint settled;
  } invalidate_t;

  class cache_shadow;
    fill_t fills[$];
    int by_line[bit [LINE_ADDR_BITS-1:0]][$];
    int by_slot[int][$];
    invalidate_t invalidates[$];
    int next_response;
    bit [MSHRS-1:0] known_free;
    longint quiet_since;
    longint first_quad[bit [LINE_ADDR_BITS-1:0]];
    int first_pixel[bit [LINE_ADDR_BITS-1:0]];
    longint last_first_owner;
    int last_first_pixel[BANKS];
    longint requests;
    longint responses;
    longint last_written_by;

    function new();
      clear(0);
    endfunction

    // core reset
    function void clear(longint now);
      fills = {};
      by_line.delete();
      by_slot.delete();
      invalidates = {};
      next_response = 0;
      known_free = '1;
      quiet_since = now;
      first_quad.delete();
      first_pixel.delete();
      last_first_owner = -1;
      requests = 0;
      responses = 0;
      last_written_by = -NEVER;
    endfunction

    // Nothing is in flight, so every MSHR is free.
    function void quiet(longint now);
      known_free = '1;
      quiet_since = now;
    endfunction

    function void looked_up(bit [LINE_ADDR_BITS-1:0] line, longint quad, int pixel);
      if (!first_quad.exists(line)) begin
        first_quad[line] = quad;
        first_pixel[line] = pixel;
      end
    endfunction

    function int pending();
      return fills.size() - next_response;
    endfunction

    // fill request taken at cycle now
    function void request(bit [63:0] data, bit [63:0] value, longint now, longint ready_since);
      fill_t fill;
      int lowest;
      fill.line = data[28:0];
      fill.mshr = int'(data[35:32]);
      fill.requested = now;
      fill.responded = NEVER;
      fill.written_by = NEVER;
      fill.value = value;
      fill.taken_after = quiet_since;
      if (now - ready_since >= REQUEST_CYCLES && now - REQUEST_CYCLES > fill.taken_after)
        fill.taken_after = now - REQUEST_CYCLES;

      // format
      if (data[31:29] != 0 || data[63:36] != 0)
        fail($sformatf("fill request %h has nonzero reserved bits", data));
      if (!first_quad.exists(fill.line))
        fail($sformatf("fill request for line %h, which no accepted pixel looked up", fill.line));

      // MSHR number
      for (int i = next_response; i < fills.size(); i++)
        if (fills[i].mshr == fill.mshr)
          fail($sformatf("fill request for line %h takes MSHR %0d, still pending for line %h", fill.line,
                         fill.mshr, fills[i].line));
      lowest = -1;
      for (int m = MSHRS - 1; m >= 0; m--)
        if (known_free[m])
          lowest = m;
      if (lowest >= 0 && fill.mshr > lowest)
        fail($sformatf("fill request for line %h takes MSHR %0d while MSHR %0d is free", fill.line, fill.mshr,
                       lowest));
      known_free[fill.mshr] = 1'b0;

      // a pending open MSHR of the line must have been joined
      if (by_line.exists(fill.line))
        foreach (by_line[fill.line][k]) begin
          fill_t earlier;
          bit closed;
          earlier = fills[by_line[fill.line][k]];
          closed = 0;
          foreach (invalidates[i])
            if (invalidates[i].written >= earlier.taken_after)
              closed = 1;
          if (earlier.responded == NEVER && !closed)
            fail($sformatf("second fill request for line %h while MSHR %0d is pending for it", fill.line,
                           earlier.mshr));
        end

      // First requests follow the order of the quads that looked the lines
      // up, and within a quad, one bank's lookups go lowest pixel first.
      if (!by_line.exists(fill.line) && first_quad.exists(fill.line)) begin
        int bank;
        bank = int'(bank_of(fill.line));
        if (first_quad[fill.line] < last_first_owner)
          fail($sformatf("fill request for line %h (first looked up by quad %0d) after one for quad %0d",
                         fill.line, first_quad[fill.line], last_first_owner));
        if (first_quad[fill.line] != last_first_owner)
          last_first_pixel = '{-1, -1, -1, -1};
        else if (first_pixel[fill.line] < last_first_pixel[bank])
          fail($sformatf("fill request for line %h of pixel %0d of quad %0d after the one of pixel %0d in the same bank",
                         fill.line, first_pixel[fill.line], first_quad[fill.line], last_first_pixel[bank]));
        if (first_quad[fill.line] >= last_first_owner) begin
          last_first_owner = first_quad[fill.line];
          last_first_pixel[bank] = first_pixel[fill.line];
        end
      end

      by_line[fill.line].push_back(fills.size());
      by_slot[slot_of(fill.line)].push_back(fills.size());
      fills.push_back(fill);
      requests++;
    endfunction

    // fill response taken at cycle now, in request order
    function void response(longint now);
      longint passed;
      if (next_response >= fills.size()) begin
        fail("fill response with no request pending");
        return;
      end

      // A response passes the buffer at the later of the next edge and two
      // cycles after the write ahead of it (interface specification, Decode backlog).
      passed = now + 1;
      if (last_written_by + 2 > passed)
        passed = last_written_by + 2;
      fills[next_response].responded = now;
      fills[next_response].written_by = passed + WRITE_WAIT;
      last_written_by = passed + WRITE_WAIT;
      next_response++;
      responses++;
    endfunction

    function void invalidate_written(longint now);
      invalidate_t entry;
      entry.written = now;
      entry.settled = NEVER;
      invalidates.push_back(entry);
    endfunction

    // INVALIDATE read back 0, so the core has taken every invalidate written
    function void invalidate_settled(longint now);
      foreach (invalidates[i])
        if (invalidates[i].settled == NEVER)
          invalidates[i].settled = now;
    endfunction

    // Lookups start in the cycle after acceptance and never share a cycle with
    // a write to their bank, so a write in that very cycle is still ahead.
    function bit written_before(fill_t fill, longint accepted);
      return fill.responded != NEVER && fill.written_by <= accepted;
    endfunction

    // fill r has surely made its line valid for a lookup between accepted and first_tap
    function bit surely_valid(int r, longint accepted, longint first_tap);
      fill_t fill;
      fill = fills[r];
      if (!written_before(fill, accepted))
        return 0;
      foreach (invalidates[i])
        if (invalidates[i].written < first_tap && invalidates[i].settled >= fill.taken_after)
          return 0;
      foreach (by_slot[slot_of(fill.line)][k]) begin
        fill_t other;
        other = fills[by_slot[slot_of(fill.line)][k]];
        if (other.line != fill.line && other.responded != NEVER && other.responded > fill.responded &&
            other.responded < first_tap)
          return 0;
      end
      return 1;
    endfunction

    // fill r can have left its line valid for that lookup, and no later fill
    // of the line was surely written before it
    function bit maybe_valid(int r, longint accepted, longint first_tap);
      fill_t fill;
      fill = fills[r];
      if (fill.responded == NEVER || fill.responded >= first_tap)
        return 0;
      foreach (invalidates[i])
        if (invalidates[i].settled <= accepted && invalidates[i].written >= fill.requested)
          return 0;
      foreach (by_slot[slot_of(fill.line)][k]) begin
        fill_t other;
        other = fills[by_slot[slot_of(fill.line)][k]];
        if (other.responded != NEVER && other.responded > fill.responded && written_before(other, accepted))
          return 0;
      end
      return 1;
    endfunction

    function bit must_hit(bit [LINE_ADDR_BITS-1:0] line, longint accepted, longint first_tap);
      if (!by_line.exists(line))
        return 0;
      foreach (by_line[line][k])
        if (surely_valid(by_line[line][k], accepted, first_tap))
          return 1;
      return 0;
    endfunction

    // line values that a hit can have read
    function void hit_values(bit [LINE_ADDR_BITS-1:0] line, longint accepted, longint first_tap,
                             ref bit [63:0] values[$]);
      values = {};
      if (!by_line.exists(line))
        return;
      foreach (by_line[line][k])
        if (maybe_valid(by_line[line][k], accepted, first_tap))
          values.push_back(fills[by_line[line][k]].value);
    endfunction

    // Line values that a missing lookup can have waited for. These are the
    // fills of the line that arrived before now, were not yet written when it
    // looked up, were not closed by an invalidate before it, and were taken
    // before it.
    function void miss_values(bit [LINE_ADDR_BITS-1:0] line, longint accepted, longint first_tap,
                              longint now, ref bit [63:0] values[$]);
      values = {};
      if (!by_line.exists(line))
        return;
      foreach (by_line[line][k]) begin
        fill_t fill;
        bit closed;
        fill = fills[by_line[line][k]];
        closed = 0;
        foreach (invalidates[i])
          if (invalidates[i].settled <= accepted && invalidates[i].written >= fill.requested)
            closed = 1;
        if (fill.responded != NEVER && fill.responded < now && !written_before(fill, accepted) && !closed &&
            fill.taken_after < first_tap)
          values.push_back(fill.value);
      end
    endfunction

    function string fills_text(bit [LINE_ADDR_BITS-1:0] line);
      string text;
      text = "";
      if (by_line.exists(line))
        foreach (by_line[line][k]) begin
          fill_t fill;
          fill = fills[by_line[line][k]];
          text = {text, $sformatf(" [mshr %0d requested %0d responded %0d value %h]", fill.mshr, fill.requested,
                                  fill.responded, fill.value)};
        end
      return text == "" ? " none" : text;
    endfunction
  endclass

  // quad_ready from the count of free unreserved MSHRs, under the conditions
  // where nothing else holds quads back (interface specification, MSHR
  // reservations)
  class admission_shadow;
    bit active;
    int unreserved;
    bit accepted_before;
    int gain_before;
    int gain_two_before;
    bit expect_known;
    bit expected;
    bit ready_before;
    bit requested[bit [LINE_ADDR_BITS-1:0]];
    longint edges_checked;
    longint ready_rises_checked;

    function new();
      active = 0;
      edges_checked = 0;
      ready_rises_checked = 0;
    endfunction

    function void start();
      active = 1;
      unreserved = MSHRS;
      accepted_before = 0;
      gain_before = 0;
      gain_two_before = 0;
      expect_known = 0;
      ready_before = 1;
      requested.delete();
    endfunction

    function void stop();
      active = 0;
      expect_known = 0;
    endfunction

    // MSHRs that a quad leaves unused: repeated lines, hits and joins. A
    // line whose state the cache shadow cannot tell ends the prediction.
    function bit quad_gain(bit [QUAD_BITS-1:0] data, cache_shadow cache, longint now, output int gain);
      bit [LINE_ADDR_BITS-1:0] lines[$];
      gain = LANES;
      for (int lane = 0; lane < LANES; lane++) begin
        bit [LINE_ADDR_BITS-1:0] line;
        bit [63:0] values[$];
        bit seen;
        if (data[lane * PIXEL_BITS + PX_ANISO_LSB + 1 +: 2] != 2'b00)
          return 0;
        line = line_of(data[lane * PIXEL_BITS + PX_REGION_LSB +: 32]);
        seen = 0;
        foreach (lines[i])
          if (lines[i] == line)
            seen = 1;
        if (seen)
          continue;
        foreach (lines[i])
          if (bank_of(lines[i]) == bank_of(line))
            return 0;
        lines.push_back(line);
        cache.hit_values(line, now, now, values);
        if (values.size() == 0 && !requested.exists(line)) begin
          requested[line] = 1;
          gain--;
        end else if (values.size() != 0 && !cache.must_hit(line, now, now))
          return 0;
      end
      return 1;
    endfunction

    // One clk_core edge: ready is what the last edge set, accepted whether
    // this edge takes a quad.
    function void edge_seen(bit ready, bit accepted, bit [QUAD_BITS-1:0] data, bit disturbed, cache_shadow cache,
                            longint now);
      int count;
      int gain;
      if (!active)
        return;
      if (expect_known) begin
        edges_checked++;
        if (ready && !expected)
          fail($sformatf("quad_ready 1 at cycle %0d with %0d MSHRs free and unreserved, before they allow a quad",
                         now, unreserved));
        else if (!ready && expected)
          fail($sformatf("quad_ready 0 at cycle %0d with %0d MSHRs free and unreserved, which allow a quad", now,
                         unreserved));
        else if (ready && !ready_before)
          ready_rises_checked++;
      end
      ready_before = ready;
      if (disturbed) begin
        stop();
        return;
      end
      gain = 0;
      if (accepted && !quad_gain(data, cache, now, gain)) begin
        stop();
        return;
      end
      count = unreserved - (accepted_before ? LANES : 0) + gain_two_before;
      expected = count >= (accepted ? 2 * LANES : LANES);
      expect_known = 1;
      unreserved = count;
      accepted_before = accepted;
      gain_two_before = gain_before;
      gain_before = gain;
    endfunction
  endclass

  // Decode backlog of the two quads that the cmap holds, and the fill
  // response that waits for its bank (interface specification, Decode
  // backlog). quad_ready must be 0 after every edge at which the backlog is
  // above its limit. Responses reach the cmap through the top's two-entry
  // buffer, which the cmap empties one response at a time while none waits
  // for its bank.
  class decode_entry;
    bit [LINE_ADDR_BITS-1:0] lines[LANES];
    bit [1:0] banks[LANES];
    bit [LANES-1:0] pending;
    int depth;

    function new(bit [QUAD_BITS-1:0] data);
      int per_bank[BANKS];
      bit [LINE_ADDR_BITS-1:0] seen[$];
      per_bank = '{0, 0, 0, 0};
      for (int lane = 0; lane < LANES; lane++) begin
        bit repeated;
        lines[lane] = line_of(data[lane * PIXEL_BITS + PX_REGION_LSB +: 32]);
        banks[lane] = bank_of(lines[lane]);
        repeated = 0;
        foreach (seen[i])
          if (seen[i] == lines[lane])
            repeated = 1;
        if (!repeated) begin
          seen.push_back(lines[lane]);
          per_bank[banks[lane]]++;
        end
      end
      pending = '1;
      depth = 1;
      foreach (per_bank[b])
        if (per_bank[b] > depth)
          depth = per_bank[b];
    endfunction
  endclass

  class decode_shadow;
    bit active;
    decode_entry entries[$];
    bit head_fresh;
    int head_left;
    bit [1:0] buffered[$];
    bit held;
    int waited;
    bit [1:0] held_bank;
    bit limit_known;
    bit within_limit;
    int backlog_before;
    longint edges_checked;
    longint edges_over;

    function new();
      active = 0;
      edges_checked = 0;
      edges_over = 0;
    endfunction

    // from a quiet core: no quad held and no fill response waiting
    function void start();
      active = 1;
      entries = {};
      buffered = {};
      held = 0;
      waited = 0;
      limit_known = 0;
    endfunction

    function void stop();
      active = 0;
      limit_known = 0;
    endfunction

    // One clk_core edge. ready is the value that the last edge set, accepted
    // whether this edge takes a quad, response_taken whether the port takes a
    // fill response for a line of response_bank.
    function void edge_seen(bit ready, bit accepted, bit [QUAD_BITS-1:0] data, bit response_taken,
                            bit [1:0] response_bank, longint now);
      bit [BANKS-1:0] needed;
      bit forced;
      bit write_go;
      bit take;
      bit risk;
      bit head_done;
      int left_next;
      int backlog;
      int limit;
      bit [LANES-1:0] issued;

      if (!active)
        return;
      if (limit_known) begin
        edges_checked++;
        if (ready && !within_limit)
          fail($sformatf("quad_ready 1 at cycle %0d after a decode backlog of %0d cycles, above its limit", now,
                         backlog_before));
      end

      // the cycle that ends at this edge
      needed = '0;
      if (entries.size() > 0)
        for (int lane = 0; lane < LANES; lane++)
          if (entries[0].pending[lane])
            needed[entries[0].banks[lane]] = 1;
      forced = held && waited == 4;
      write_go = held && (forced || !needed[held_bank]);
      risk = held && (waited == 2 || waited == 3);

      issued = '0;
      head_done = 0;
      left_next = 0;
      if (entries.size() > 0) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          int leader;
          if (!needed[bank] || (forced && held_bank == 2'(bank)))
            continue;
          leader = -1;
          for (int lane = LANES - 1; lane >= 0; lane--)
            if (entries[0].pending[lane] && entries[0].banks[lane] == 2'(bank))
              leader = lane;
          for (int lane = 0; lane < LANES; lane++)
            if (entries[0].pending[lane] && entries[0].lines[lane] == entries[0].lines[leader])
              issued[lane] = 1;
        end
        head_done = (entries[0].pending & ~issued) == '0;
        left_next = (head_fresh ? entries[0].depth : head_left) - (forced ? 0 : 1);
      end
      backlog = entries.size() == 0 ? 0 : left_next + (entries.size() > 1 ? entries[1].depth : 0);
      limit = 2 - int'(accepted) - int'(risk);
      within_limit = backlog <= limit;
      backlog_before = backlog;
      limit_known = 1;
      if (!within_limit)
        edges_over++;

      // registers at the edge
      take = buffered.size() > 0 && !held;
      if (take) begin
        held = 1;
        waited = 0;
        held_bank = buffered.pop_front();
      end else if (held && !write_go)
        waited++;
      else
        held = 0;
      if (response_taken)
        buffered.push_back(response_bank);
      if (entries.size() > 0) begin
        if (head_done) begin
          void'(entries.pop_front());
          head_fresh = 1;
        end else begin
          entries[0].pending &= ~issued;
          head_left = left_next;
          head_fresh = 0;
        end
      end
      if (accepted) begin
        decode_entry entry;
        if (entries.size() == 2)
          fail($sformatf("quad accepted at cycle %0d while the cmap holds two undecoded quads", now));
        entry = new(data);
        if (entries.size() == 0)
          head_fresh = 1;
        entries.push_back(entry);
      end
    endfunction
  endclass

  // The scoreboard keeps, per lane, the pixels waiting for their first issue
  // and for their resolution, and the issues in progress.
  class quad_record;
    longint number;
    longint accepted;
    int waiting;
    bit all_hit;
    bit ports_ready;
    int latency;
    bit [LINE_ADDR_BITS-1:0] lines[LANES];
    int kinds[LANES];
  endclass

  class pixel_record;
    pixel_t px;
    config_t cfg;
    int lane;
    quad_record quad;
    longint accepted;
    longint first_tap;
    bit [LINE_ADDR_BITS-1:0] line;
    int word;
  endclass

  class expectation;
    beat_q_t beats;
    int lodc;
  endclass

  class issue_record;
    pixel_record pixel;
    int kind;
    int beat;
    expectation options[$];
  endclass

  class scoreboard;
    cache_shadow cache;
    admission_shadow admission;
    decode_shadow decode;
    config_t cfg;
    pixel_record waiting_first[LANES][$];
    pixel_record unresolved[LANES][$];
    issue_record active[LANES][2];
    longint ready_since;
    longint last_beat;
    int max_hit_latency;
    longint all_hit_quads;
    longint bounded_quads;

    // how often each check had something to judge
    longint beats_checked;
    longint hits_required;
    longint misses_required;

    // counts since the last core reset
    longint quads;
    longint replays;
    longint confirms;
    longint finals;
    longint provisionals;

    // resolution times of the last replays and confirms, for directed checks
    longint resolved_at[LANES][$];

    // tap port contents at the last edge, known once the port is open
    beat_t port_data[LANES];
    bit port_known[LANES];

    function new();
      cache = new();
      admission = new();
      decode = new();
      cfg = ctrl_config(32'h41);
      ready_since = 0;
      last_beat = 0;
      max_hit_latency = 0;
      all_hit_quads = 0;
      bounded_quads = 0;
      beats_checked = 0;
      hits_required = 0;
      misses_required = 0;
      flush(0);
    endfunction

    // core reset: everything in flight is lost
    function void flush(longint now);
      for (int lane = 0; lane < LANES; lane++) begin
        waiting_first[lane] = {};
        unresolved[lane] = {};
        active[lane][0] = null;
        active[lane][1] = null;
        resolved_at[lane] = {};
      end
      cache.clear(now);
      admission.stop();
      decode.stop();
      port_known = '{0, 0, 0, 0};
      quads = 0;
      replays = 0;
      confirms = 0;
      finals = 0;
      provisionals = 0;
    endfunction

    function bit idle();
      for (int lane = 0; lane < LANES; lane++)
        if (waiting_first[lane].size() != 0 || unresolved[lane].size() != 0 || active[lane][0] != null ||
            active[lane][1] != null)
          return 0;
      return 1;
    endfunction

    // A lane near the end of its replay credits can hold quads back too.
    function bit crowded();
      for (int lane = 0; lane < LANES; lane++)
        if (waiting_first[lane].size() + unresolved[lane].size() >= 100)
          return 1;
      return 0;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        count += waiting_first[lane].size() + unresolved[lane].size();
        if (active[lane][0] != null)
          count++;
        if (active[lane][1] != null)
          count++;
      end
      return count;
    endfunction

    function void accept_quad(bit [QUAD_BITS-1:0] data, longint now);
      quad_record quad;
      quad = new();
      quad.number = quads;
      quad.accepted = now;
      quad.waiting = LANES;
      quad.all_hit = 1;
      quad.ports_ready = 1;
      quad.latency = 0;
      quad.kinds = '{-1, -1, -1, -1};
      quads++;
      for (int lane = 0; lane < LANES; lane++) begin
        pixel_record pixel;
        pixel = new();
        pixel.px = unpack_pixel(data[lane * PIXEL_BITS +: PIXEL_BITS]);
        pixel.cfg = cfg;
        pixel.lane = lane;
        pixel.quad = quad;
        pixel.accepted = now;
        pixel.first_tap = NEVER;
        pixel.line = line_of(pixel.px.region);
        pixel.word = word_of(pixel.px.region);
        quad.lines[lane] = pixel.line;
        waiting_first[lane].push_back(pixel);
        cache.looked_up(pixel.line, quad.number, lane);
      end
    endfunction

    local function void first_tap_seen(pixel_record pixel, int kind, longint now);
      quad_record quad;
      int latency;
      quad = pixel.quad;
      latency = int'(now - pixel.accepted);
      pixel.first_tap = now;
      if (kind != KIND_FINAL)
        quad.all_hit = 0;

      // pixels of a quad on one line share one lookup
      quad.kinds[pixel.lane] = kind;
      for (int other = 0; other < LANES; other++)
        if (other != pixel.lane && quad.lines[other] == pixel.line && quad.kinds[other] >= 0 &&
            quad.kinds[other] != kind)
          fail($sformatf("pixels %0d and %0d of quad %0d share line %h but one hit and one missed", other,
                         pixel.lane, quad.number, pixel.line));
      if (ready_since > quad.accepted)
        quad.ports_ready = 0;
      if (latency > quad.latency)
        quad.latency = latency;
      quad.waiting--;
      if (quad.waiting == 0 && quad.all_hit) begin
        all_hit_quads++;
        if (quad.ports_ready) begin
          bounded_quads++;
          if (quad.latency > max_hit_latency)
            max_hit_latency = quad.latency;
          if (quad.latency > HIT_BOUND)
            fail($sformatf("all-hit quad %0d accepted at cycle %0d took %0d cycles to its last first tap",
                           quad.number, quad.accepted, quad.latency));
        end
      end
    endfunction

    local function void add_option(issue_record issue, int kind, int lodc);
      expectation option;
      foreach (issue.options[i])
        if (issue.options[i].lodc == lodc)
          return;
      option = new();
      option.lodc = lodc;
      issue_beats(issue.pixel.px, issue.pixel.cfg, kind, lodc, option.beats);
      issue.options.push_back(option);
    endfunction

    // first issue of a pixel (kind 0 or 1)
    local function issue_record start_first(int lane, int kind, longint now);
      issue_record issue;
      pixel_record pixel;
      bit [63:0] values[$];
      bit hit_required;
      if (waiting_first[lane].size() == 0) begin
        fail($sformatf("lane %0d issued a tap of kind %0d with no accepted pixel waiting", lane, kind));
        return null;
      end
      pixel = waiting_first[lane].pop_front();
      issue = new();
      issue.pixel = pixel;
      issue.kind = kind;
      issue.beat = 0;
      first_tap_seen(pixel, kind, now);
      cache.hit_values(pixel.line, pixel.accepted, now, values);
      if (values.size() == 0)
        misses_required++;
      hit_required = cache.must_hit(pixel.line, pixel.accepted, now);
      if (hit_required)
        hits_required++;
      if (kind == KIND_FINAL) begin
        finals++;
        if (values.size() == 0) begin
          fail($sformatf("lane %0d pixel of quad %0d hit line %h, which cannot be valid (fills:%s)", lane,
                         pixel.quad.number, pixel.line, cache.fills_text(pixel.line)));
          return null;
        end
        foreach (values[i])
          add_option(issue, kind, issue_lod(pixel.px, pixel.cfg, 1, minlod_of(values[i], pixel.word)));
      end else begin
        provisionals++;
        if (hit_required)
          fail($sformatf("lane %0d pixel of quad %0d missed line %h, which was valid (fills:%s)", lane,
                         pixel.quad.number, pixel.line, cache.fills_text(pixel.line)));
        add_option(issue, kind, issue_lod(pixel.px, pixel.cfg, 0, 0));
      end
      return issue;
    endfunction

    // replay or confirm of the oldest unresolved pixel
    local function issue_record start_resolution(int lane, int kind, beat_t beat, longint now);
      issue_record issue;
      pixel_record pixel;
      bit [63:0] values[$];
      if (unresolved[lane].size() == 0) begin
        fail($sformatf("lane %0d issued a tap of kind %0d with no provisional pixel unresolved", lane, kind));
        return null;
      end
      pixel = unresolved[lane].pop_front();
      issue = new();
      issue.pixel = pixel;
      issue.kind = kind;
      issue.beat = 0;
      cache.miss_values(pixel.line, pixel.accepted, pixel.first_tap, now, values);
      if (values.size() == 0) begin
        fail($sformatf("lane %0d resolved the pixel of quad %0d (line %h) before any fill it can wait for (fills:%s)",
                       lane, pixel.quad.number, pixel.line, cache.fills_text(pixel.line)));
        return null;
      end
      foreach (values[i]) begin
        int minlod;
        minlod = minlod_of(values[i], pixel.word);
        if (kind == KIND_REPLAY && clamp_raises(pixel.px, pixel.cfg, minlod))
          add_option(issue, kind, minlod);
        if (kind == KIND_CONFIRM && !clamp_raises(pixel.px, pixel.cfg, minlod) && issue.options.size() == 0) begin
          expectation option;
          option = new();
          option.lodc = -1;
          option.beats.push_back(confirm_beat());
          issue.options.push_back(option);
        end
      end
      if (issue.options.size() == 0) begin
        string given;
        string needed;
        given = kind == KIND_REPLAY ? "replay" : "confirm";
        needed = kind == KIND_REPLAY ? "confirm" : "replay";
        fail($sformatf("lane %0d gave the pixel of quad %0d (%s) a %s, but with min-LOD %h (word %0d of%s) and LOD %h it needs a %s. First beat %s",
                       lane, pixel.quad.number, pixel_text(pixel.px), given, minlod_of(values[0], pixel.word),
                       pixel.word, cache.fills_text(pixel.line), biased_lod(pixel.px, pixel.cfg), needed,
                       beat_text(beat)));
        return null;
      end
      return issue;
    endfunction

    local function void finish_issue(int lane, int kind_class, longint now);
      issue_record issue;
      issue = active[lane][kind_class];
      active[lane][kind_class] = null;
      if (issue.kind == KIND_PROVISIONAL) begin
        unresolved[lane].push_back(issue.pixel);
        if (unresolved[lane].size() > QUEUE_ENTRIES)
          fail($sformatf("lane %0d has %0d provisional pixels unresolved, more than its replay queue holds", lane,
                         unresolved[lane].size()));
      end else if (issue.kind == KIND_REPLAY) begin
        replays++;
        resolved_at[lane].push_back(now);
      end else if (issue.kind == KIND_CONFIRM) begin
        confirms++;
        resolved_at[lane].push_back(now);
      end
    endfunction

    // one beat taken on lane's tap port at cycle now
    function void tap_beat(int lane, beat_t beat, longint now);
      bit [TAP_SLOTS-1:0] valid;
      int kind;
      int kind_class;
      issue_record issue;
      expectation kept[$];

      last_beat = now;
      for (int s = 0; s < TAP_SLOTS; s++)
        valid[s] = beat[s * TAP_BITS + TAP_VALID_BIT];
      if (!valid[0]) begin
        fail($sformatf("lane %0d tap port valid with slot 0 empty: %s", lane, beat_text(beat)));
        return;
      end
      for (int s = 1; s < TAP_SLOTS; s++)
        if (valid[s] && !valid[s - 1])
          fail($sformatf("lane %0d slots not filled from slot 0: %s", lane, beat_text(beat)));
      kind = int'(beat[TAP_KIND_LSB +: 2]);
      for (int s = 1; s < TAP_SLOTS; s++)
        if (valid[s] && int'(beat[s * TAP_BITS + TAP_KIND_LSB +: 2]) != kind)
          fail($sformatf("lane %0d beat mixes tap kinds: %s", lane, beat_text(beat)));
      kind_class = kind >= KIND_REPLAY ? 1 : 0;

      if (active[lane][kind_class] == null) begin
        if (kind_class == 0)
          active[lane][kind_class] = start_first(lane, kind, now);
        else
          active[lane][kind_class] = start_resolution(lane, kind, beat, now);
        if (active[lane][kind_class] == null)
          return;
      end
      issue = active[lane][kind_class];
      if (issue.kind != kind) begin
        fail($sformatf("lane %0d pixel of quad %0d: beat %0d is kind %0d inside an issue of kind %0d", lane,
                       issue.pixel.quad.number, issue.beat, kind, issue.kind));
        active[lane][kind_class] = null;
        return;
      end

      // keep the options that match
      foreach (issue.options[i])
        if (issue.beat < issue.options[i].beats.size() && beat_matches(issue.options[i].beats[issue.beat], beat))
          kept.push_back(issue.options[i]);
      if (kept.size() == 0) begin
        expectation first;
        first = issue.options[0];
        fail($sformatf("lane %0d pixel of quad %0d (%s, CTRL clamp %0d max_aniso %0d bias %h), kind %0d beat %0d:\n  expected %s\n  got      %s",
                       lane, issue.pixel.quad.number, pixel_text(issue.pixel.px), issue.pixel.cfg.clamp_en,
                       issue.pixel.cfg.max_aniso, issue.pixel.cfg.lod_bias, kind, issue.beat,
                       issue.beat < first.beats.size() ? beat_text(first.beats[issue.beat]) : "(no more beats)",
                       beat_text(beat)));
        active[lane][kind_class] = null;
        return;
      end
      issue.options = kept;
      issue.beat++;
      beats_checked++;
      if (issue.beat >= issue.options[0].beats.size())
        finish_issue(lane, kind_class, now);
    endfunction

    // An idle tap port holds the last data it had, whether or not that was
    // ever offered.
    function void tap_port(int lane, bit valid, beat_t data, longint now);
      if (port_known[lane] && !valid && data != port_data[lane])
        fail($sformatf("lane %0d tap data changed at cycle %0d with tap_valid 0: %s, before %s", lane, now,
                       beat_text(data), beat_text(port_data[lane])));
      port_data[lane] = data;
      port_known[lane] = 1;
    endfunction

    function string state_text();
      string text;
      text = "";
      for (int lane = 0; lane < LANES; lane++)
        text = {text, $sformatf(" lane %0d: %0d waiting, %0d unresolved;", lane, waiting_first[lane].size(),
                                unresolved[lane].size())};
      return text;
    endfunction
  endclass

endpackage
