// Transaction-level reference model of the culler
package hzc_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CELLS     = 90;
  localparam int MAX_PIXEL = 1439;

  localparam int RESULT_DRAW     = 0;
  localparam int RESULT_CULL     = 1;
  localparam int RESULT_ACCEPT   = 2;
  localparam int RESULT_UNTESTED = 3;

  localparam int Z_NEVER    = 0;
  localparam int Z_LESS     = 1;
  localparam int Z_EQUAL    = 2;
  localparam int Z_LEQUAL   = 3;
  localparam int Z_GREATER  = 4;
  localparam int Z_NOTEQUAL = 5;
  localparam int Z_GEQUAL   = 6;
  localparam int Z_ALWAYS   = 7;

  localparam int OP_MERGE  = 0;
  localparam int OP_CLEAR  = 1;
  localparam int OP_MARKER = 2;

  // Index of a window over both eyes
  function automatic int window_index(bit eye, int wx, int wy);
    return 144 * eye + 12 * wy + wx;
  endfunction

  function automatic int cell_index(bit eye, int cx, int cy);
    return 8100 * eye + CELLS * cy + cx;
  endfunction

  function automatic bit lowers_depth(int z_func);
    return z_func == Z_LESS || z_func == Z_LEQUAL || z_func == Z_NOTEQUAL || z_func == Z_ALWAYS;
  endfunction

  function automatic bit raises_depth(int z_func);
    return z_func == Z_GREATER || z_func == Z_GEQUAL || z_func == Z_NOTEQUAL || z_func == Z_ALWAYS;
  endfunction

  function automatic int result_of(int z_func, bit farther, bit nearer, bit dec, bit inc);
    case (z_func)
      Z_NEVER:              return RESULT_CULL;
      Z_ALWAYS:             return RESULT_ACCEPT;
      Z_LESS, Z_LEQUAL: begin
        if (farther && !inc) return RESULT_CULL;
        if (nearer && !dec) return RESULT_ACCEPT;
        return RESULT_DRAW;
      end
      Z_GREATER, Z_GEQUAL: begin
        if (nearer && !dec) return RESULT_CULL;
        if (farther && !inc) return RESULT_ACCEPT;
        return RESULT_DRAW;
      end
      default:              return RESULT_DRAW;
    endcase
  endfunction

  // A cull or accept must hold against the exact bounds of the covered cells
  function automatic bit holds_on_truth(int z_func, int result, bit farther, bit nearer);
    if (result == RESULT_CULL) begin
      if (z_func == Z_NEVER) return 1;
      if (z_func == Z_LESS || z_func == Z_LEQUAL) return farther;
      if (z_func == Z_GREATER || z_func == Z_GEQUAL) return nearer;
      return 0;
    end
    if (result == RESULT_ACCEPT) begin
      if (z_func == Z_ALWAYS) return 1;
      if (z_func == Z_LESS || z_func == Z_LEQUAL) return nearer;
      if (z_func == Z_GREATER || z_func == Z_GEQUAL) return farther;
      return 0;
    end
    return 1;
  endfunction

  function automatic string result_name(int result);
    case (result)
      RESULT_DRAW:   return "draw";
      RESULT_CULL:   return "cull";
      RESULT_ACCEPT: return "accept";
      default:       return "untested";
    endcase
  endfunction

  function automatic string result_set_name(bit [3:0] results);
    string text;
    text = "";
    for (int r = 0; r < 4; r++)
      if (results[r]) text = {text, (text == "") ? "" : "|", result_name(r)};
    return (text == "") ? "none" : text;
  endfunction

  // Stored cells of one window, lane (lx, ly) at 8 * ly + lx
  class hzc_window;
    bit [14:0] lo    [64];
    bit [14:0] hi    [64];
    bit [1:0]  tag   [64];
    bit        swept;
    int        signature;

    // Cheap summary so that most unequal windows are told apart without a full compare
    function void seal();
      signature = 0;
      for (int c = 0; c < 64; c++)
        signature = signature * 31 + int'({lo[c], hi[c], tag[c]});
    endfunction

    function void clear_all();
      for (int c = 0; c < 64; c++) begin
        lo[c]  = 15'h0000;
        hi[c]  = 15'h7fff;
        tag[c] = 2'd0;
      end
      swept = 0;
    endfunction

    function hzc_window copy();
      hzc_window other;
      other = new;
      for (int c = 0; c < 64; c++) begin
        other.lo[c]  = lo[c];
        other.hi[c]  = hi[c];
        other.tag[c] = tag[c];
      end
      other.swept = swept;
      return other;
    endfunction

    function bit same(hzc_window other);
      if (swept != other.swept) return 0;
      for (int c = 0; c < 64; c++)
        if (lo[c] != other.lo[c] || hi[c] != other.hi[c] || tag[c] != other.tag[c]) return 0;
      return 1;
    endfunction
  endclass

  // Contents a window may hold, more than one only around a sweep
  class hzc_window_choice;
    hzc_window alt [$];

    function void add(hzc_window candidate);
      candidate.seal();
      for (int i = 0; i < alt.size(); i++)
        if (alt[i].signature == candidate.signature && alt[i].same(candidate)) return;
      alt.push_back(candidate);
    endfunction
  endclass

  class hzc_item;
    longint    taken;
    int        op;
    bit        eye;
    int        rate;
    int        cell_x;
    int        cell_y;
    bit [23:0] z_lo;
    bit [23:0] z_hi;
    bit [7:0]  tag;
    int        window;
  endclass

  class hzc_prim;
    longint     taken;
    bit [111:0] data;
    bit         eye;
    bit [7:0]   tag;
    int         z_func;
    bit [23:0]  z_lo;
    bit [23:0]  z_hi;
    bit         malformed;
    bit         untested;
    int         windows;
    int         window     [4];
    bit [63:0]  cell_mask  [4];
    bit [63:0]  exact_mask  [4];
    int         cell_count [4];
    int         cell_list  [4][64];
    longint     seen_floor;
    bit [3:0]   forced;
    int         first_setting;
  endclass

  // Flags after a point of the command stream, items [0, seen) applied, and
  // the latest CTRL write whose bypass setting the verdicts so far have used
  typedef struct packed {
    longint   seen;
    bit       dec;
    bit       inc;
    bit [7:0] dec_tag;
    bit [7:0] inc_tag;
    int       setting;
  } hzc_flags;

  function automatic hzc_flags marker_seen(hzc_flags state, bit [7:0] t);
    bit [7:0] distance;
    distance = t - state.dec_tag;
    if (state.dec && distance < 128) begin
      state.dec     = 0;
      state.dec_tag = 0;
    end
    distance = t - state.inc_tag;
    if (state.inc && distance < 128) begin
      state.inc     = 0;
      state.inc_tag = 0;
    end
    return state;
  endfunction

  class hzc_model;
    bit [27:0]        warp        [4][64];
    bit [63:0]        rate_map    [256];
    hzc_window_choice store       [288];
    bit [23:0]        exact_lo     [16200];
    bit [23:0]        exact_hi     [16200];
    bit               sweep_due   [288];
    bit [31:0]        sweep_rates [288];
    longint           sweep_done_at;

    // Updates and markers whose order against some primitive is still free
    // stay in items, and states holds every flag state that the verdicts so far
    // allow. A verdict passes when some allowed order explains it.
    hzc_item          items [$];
    longint           item_base;
    hzc_flags         states [$];
    hzc_prim          outstanding [$];

    // Cull bypass of each CTRL write since the core reset, entry 0 the reset
    // value. A verdict may use any setting from the latest write whose access
    // had ended when its primitive was taken up to the latest write begun, and
    // the settings that the verdicts use never go back. The bench reports a
    // write as begun once its access is over, when it is known from what time
    // the core can have acted on it, and holds the verdicts left meanwhile.
    bit               bypass_setting [$];
    int               bypass_ended;

    bit [31:0]        count_prim;
    bit [31:0]        count_draw;
    bit [31:0]        count_cull;
    bit [31:0]        count_accept;
    bit [31:0]        count_untested;
    bit [31:0]        count_update;
    bit [31:0]        bad_prim;
    bit [31:0]        bad_update;
    bit [31:0]        bad_prim_answered;

    // Checking statistics
    int               checked [4];
    int               checked_windows [5];
    int               checked_zfunc [8];
    int               free_choices;
    int               sweep_splits;
    int               most_choices;
    int               latency_max;
    string            message;
    bit [3:0]         judged_pairs [];
    bit               judged_far   [];
    bit               judged_near  [];
    bit [3:0]         force_next;
    bit [3:0]         judged_possible;
    bit               judged_match;
    bit               judged_unsafe;
    bit               judged_choice;
    bit [1:0]         judged_bypass;
    int               last_result;
    int               last_windows;
    int               last_latency;

    function new();
      for (int r = 0; r < 4; r++) checked[r] = 0;
      for (int k = 0; k < 5; k++) checked_windows[k] = 0;
      for (int z = 0; z < 8; z++) checked_zfunc[z] = 0;
      free_choices = 0;
      sweep_splits = 0;
      most_choices = 1;
      latency_max  = 0;
      core_reset();
    endfunction

    // Core reset: the fill and the remap's own fill run afterwards
    function void core_reset();
      hzc_flags  start;
      for (int t = 0; t < 4; t++)
        for (int a = 0; a < 64; a++)
          warp[t][a] = {6'd0, 14'(512 * (a % 32)), 8'd32};
      for (int a = 0; a < 256; a++) rate_map[a] = 64'd0;
      // A fresh set for each window: Verilator loses delete() on an indexed queue
      for (int w = 0; w < 288; w++) begin
        hzc_window        fresh;
        hzc_window_choice choice;
        fresh = new;
        fresh.clear_all();
        choice = new;
        choice.alt.push_back(fresh);
        store[w]       = choice;
        sweep_due[w]   = 0;
        sweep_rates[w] = 0;
      end
      for (int c = 0; c < 16200; c++) begin
        exact_lo[c] = 24'h000000;
        exact_hi[c] = 24'hffffff;
      end
      sweep_done_at = -1;
      items.delete();
      item_base = 0;
      outstanding.delete();
      states.delete();
      start.seen    = 0;
      start.dec     = 0;
      start.inc     = 0;
      start.dec_tag = 0;
      start.inc_tag = 0;
      start.setting = 0;
      states.push_back(start);
      bypass_setting.delete();
      bypass_setting.push_back(0);
      bypass_ended   = 0;
      count_prim     = 0;
      count_draw     = 0;
      count_cull     = 0;
      count_accept   = 0;
      count_untested = 0;
      count_update   = 0;
      bad_prim       = 0;
      bad_update     = 0;
      bad_prim_answered = 0;
      force_next     = 0;
    endfunction

    function void cfg_write(int target, bit [7:0] address, bit [31:0] data_lo, bit [31:0] data_hi);
      if (target < 4) warp[target][address[5:0]] = data_lo[27:0];
      else if (target == 4) rate_map[address] = {data_hi, data_lo};
    endfunction

    // Rate code of a 32 x 32 region, code 3 read as 16
    function int rate_of(bit eye, int rx, int ry);
      bit [63:0] word;
      bit [1:0]  code;
      word = rate_map[128 * eye + 8 * (ry / 4) + rx / 8];
      code = word[2 * (8 * (ry % 4) + rx % 8) +: 2];
      return (code == 2'd3) ? 0 : int'(code);
    endfunction

    // CTRL write: its begin as the bench reports it, then the end of its access
    function int ctrl_write_begin(bit bypass);
      bypass_setting.push_back(bypass);
      return bypass_setting.size() - 1;
    endfunction

    function void ctrl_write_end(int index);
      if (index > bypass_ended && index < bypass_setting.size()) bypass_ended = index;
    endfunction

    function bit bypass_now();
      return bypass_setting[bypass_setting.size() - 1];
    endfunction

    function longint item_total();
      return item_base + items.size();
    endfunction

    // Items taken at or before an edge
    function longint items_until(longint edge_limit);
      longint n;
      n = item_base;
      for (int i = 0; i < items.size(); i++)
        if (items[i].taken <= edge_limit) n = item_base + i + 1;
      return n;
    endfunction

    // Update port
    function void take_update(longint edge_taken, bit [71:0] data);
      hzc_item item;
      int      op;
      int      rate;
      int      cx;
      int      cy;
      int      size;
      bit      bad;

      count_update++;
      op   = data[71:70];
      rate = data[68:67];
      cy   = data[66:60];
      cx   = data[59:53];
      size = 1 << rate;
      bad  = (op == 3) || (data[4:0] != 0);
      if (op != OP_MARKER)
        bad |= (rate == 3) || (cx > 89) || (cy > 89) || (cx % size != 0) || (cy % size != 0) ||
               (data[52:29] > data[28:5]);
      if (bad) begin
        bad_update++;
        return;
      end

      item        = new;
      item.taken  = edge_taken;
      item.op     = op;
      item.eye    = data[69];
      item.rate   = rate;
      item.cell_x = cx;
      item.cell_y = cy;
      item.z_lo   = data[52:29];
      item.z_hi   = data[28:5];
      item.tag    = data[12:5];
      item.window = (op == OP_MARKER) ? -1 : window_index(item.eye, cx / 8, cy / 8);
      items.push_back(item);
    endfunction

    // Warped edge in 1/32 pixel
    function int warp_edge(int edge_table, bit eye, int coordinate);
      int        c;
      bit [27:0] word;
      c    = (coordinate < 0) ? 0 : (coordinate > MAX_PIXEL) ? MAX_PIXEL : coordinate;
      word = warp[edge_table][32 * eye + c / 64];
      return 4 * int'(word[21:8]) + int'(word[7:0]) * (c % 64);
    endfunction

    // Primitive port: footprint and place in the verdict order
    function void take_prim(longint edge_taken, bit [111:0] data);
      hzc_prim prim;
      int      x_lo, x_hi, y_lo, y_hi;
      int      wx_lo, wx_hi, wy_lo, wy_hi;
      int      fx_lo, fx_hi, fy_lo, fy_hi;
      int      tx_lo, tx_hi, ty_lo, ty_hi;
      int      exact [4];

      count_prim++;
      prim            = new;
      prim.taken      = edge_taken;
      prim.data       = data;
      prim.eye        = data[111];
      prim.z_lo       = data[58:35];
      prim.z_hi       = data[34:11];
      prim.z_func     = data[10:8];
      prim.tag        = data[7:0];
      prim.forced     = force_next;
      force_next      = 0;
      prim.first_setting = bypass_ended;
      prim.windows    = 1;
      prim.window[0]  = 0;
      prim.cell_mask[0] = 0;
      prim.exact_mask[0] = 0;
      prim.seen_floor = items_until(edge_taken - 10);

      x_lo = int'($signed(data[110:98]));
      x_hi = int'($signed(data[97:85]));
      y_lo = int'($signed(data[84:72]));
      y_hi = int'($signed(data[71:59]));
      prim.malformed = (x_lo > x_hi) || (y_lo > y_hi) || (prim.z_lo > prim.z_hi);
      prim.untested  = prim.malformed;
      if (prim.malformed) bad_prim++;

      if (!prim.untested) begin
        exact[0] = warp_edge(0, prim.eye, x_lo);
        exact[1] = warp_edge(1, prim.eye, x_hi);
        exact[2] = warp_edge(2, prim.eye, y_lo);
        exact[3] = warp_edge(3, prim.eye, y_hi);

        // Outward rounding and clamp
        fx_lo = exact[0] / 32;
        fx_hi = (exact[1] + 31) / 32;
        fy_lo = exact[2] / 32;
        fy_hi = (exact[3] + 31) / 32;
        if (fx_lo > MAX_PIXEL) fx_lo = MAX_PIXEL;
        if (fx_hi > MAX_PIXEL) fx_hi = MAX_PIXEL;
        if (fy_lo > MAX_PIXEL) fy_lo = MAX_PIXEL;
        if (fy_hi > MAX_PIXEL) fy_hi = MAX_PIXEL;

        // Cells that the unrounded box covers, for the truth
        tx_lo = exact[0] / 512;
        tx_hi = exact[1] / 512;
        ty_lo = exact[2] / 512;
        ty_hi = exact[3] / 512;
        if (tx_lo > 89) tx_lo = 89;
        if (tx_hi > 89) tx_hi = 89;
        if (ty_lo > 89) ty_lo = 89;
        if (ty_hi > 89) ty_hi = 89;

        wx_lo = fx_lo / 128;
        wx_hi = fx_hi / 128;
        wy_lo = fy_lo / 128;
        wy_hi = fy_hi / 128;
        if (fx_lo > fx_hi || fy_lo > fy_hi || wx_hi - wx_lo > 1 || wy_hi - wy_lo > 1)
          prim.untested = 1;
      end

      if (!prim.untested) begin
        prim.windows = 0;
        for (int wy = wy_lo; wy <= wy_hi; wy++)
          for (int wx = wx_lo; wx <= wx_hi; wx++) begin
            bit [63:0] mask;
            bit [63:0] truth;
            mask  = 0;
            truth = 0;
            for (int ly = 0; ly < 8; ly++)
              for (int lx = 0; lx < 8; lx++) begin
                int cx, cy, rate, size, bx, by;
                cx = 8 * wx + lx;
                cy = 8 * wy + ly;
                if (cx <= 89 && cy <= 89) begin
                  rate = rate_of(prim.eye, cx / 2, cy / 2);
                  size = 16 << rate;
                  bx   = (16 * cx / size) * size;
                  by   = (16 * cy / size) * size;
                  if (fx_lo <= bx + size - 1 && fx_hi >= bx && fy_lo <= by + size - 1 && fy_hi >= by)
                    mask[8 * ly + lx] = 1;
                  if (cx >= tx_lo && cx <= tx_hi && cy >= ty_lo && cy <= ty_hi)
                    truth[8 * ly + lx] = 1;
                end
              end
            prim.window[prim.windows]     = window_index(prim.eye, wx, wy);
            prim.cell_mask[prim.windows]  = mask;
            prim.exact_mask[prim.windows]  = truth;
            prim.cell_count[prim.windows] = 0;
            for (int c = 0; c < 64; c++)
              if (mask[c]) begin
                prim.cell_list[prim.windows][prim.cell_count[prim.windows]] = c;
                prim.cell_count[prim.windows]++;
              end
            prim.windows++;
          end
      end

      outstanding.push_back(prim);
    endfunction

    function void apply_item(hzc_window win, hzc_item item, int w);
      int size;
      int wx;
      int wy;
      bit [14:0] code_lo;
      bit [14:0] code_hi;
      if (item.op == OP_MARKER || item.window != w) return;
      size    = 1 << item.rate;
      wx      = (w % 144) % 12;
      wy      = (w % 144) / 12;
      code_lo = item.z_lo[23:9];
      code_hi = item.z_hi[23:9];
      for (int cy = item.cell_y; cy < item.cell_y + size && cy <= 89; cy++)
        for (int cx = item.cell_x; cx < item.cell_x + size && cx <= 89; cx++) begin
          int c;
          c = 8 * (cy - 8 * wy) + (cx - 8 * wx);
          if (item.op == OP_CLEAR || win.tag[c] == item.rate[1:0]) begin
            win.lo[c] = code_lo;
            win.hi[c] = code_hi;
          end else begin
            if (code_lo < win.lo[c]) win.lo[c] = code_lo;
            if (code_hi > win.hi[c]) win.hi[c] = code_hi;
          end
          win.tag[c] = item.rate[1:0];
        end
    endfunction

    function void sweep_window(hzc_window win, int w);
      int wx;
      wx = (w % 144) % 12;
      for (int ry = 0; ry < 4; ry++)
        for (int rx = 0; rx < 4; rx++) begin
          bit [1:0]  rate;
          bit [14:0] lo;
          bit [14:0] hi;
          bit        differs;
          int        c0;
          if (8 * wx + 2 * rx > 89 || 8 * ((w % 144) / 12) + 2 * ry > 89) continue;
          rate    = sweep_rates[w][2 * (4 * ry + rx) +: 2];
          c0      = 16 * ry + 2 * rx;
          differs = 0;
          lo      = 15'h7fff;
          hi      = 15'h0000;
          for (int k = 0; k < 4; k++) begin
            int c;
            c = c0 + 8 * (k / 2) + (k % 2);
            if (win.tag[c] != rate) differs = 1;
            if (win.lo[c] < lo) lo = win.lo[c];
            if (win.hi[c] > hi) hi = win.hi[c];
          end
          if (differs)
            for (int k = 0; k < 4; k++) begin
              int c;
              c = c0 + 8 * (k / 2) + (k % 2);
              win.lo[c]  = lo;
              win.hi[c]  = hi;
              win.tag[c] = rate;
            end
        end
    endfunction

    function void apply_truth(hzc_item item);
      int size;
      if (item.op == OP_MARKER) return;
      size = 1 << item.rate;
      for (int cy = item.cell_y; cy < item.cell_y + size && cy <= 89; cy++)
        for (int cx = item.cell_x; cx < item.cell_x + size && cx <= 89; cx++) begin
          exact_lo[cell_index(item.eye, cx, cy)] = item.z_lo;
          exact_hi[cell_index(item.eye, cx, cy)] = item.z_hi;
        end
    endfunction

    // Sweep bookkeeping: every window may be swept from now on
    function void sweep_start();
      hzc_window_choice choice;
      for (int w = 0; w < 288; w++) begin
        int wx, wy;
        bit eye;
        eye = w / 144;
        wx  = (w % 144) % 12;
        wy  = (w % 144) / 12;
        sweep_due[w]   = 1;
        sweep_rates[w] = 0;
        for (int ry = 0; ry < 4; ry++)
          for (int rx = 0; rx < 4; rx++)
            if (4 * wx + rx <= 44 && 4 * wy + ry <= 44)
              sweep_rates[w][2 * (4 * ry + rx) +: 2] = 2'(rate_of(eye, 4 * wx + rx, 4 * wy + ry));
        choice = store[w];
        for (int i = 0; i < choice.alt.size(); i++) choice.alt[i].swept = 0;
      end
      sweep_done_at = -1;
    endfunction

    // The sweep has ended: items from here on come after every step
    function void sweep_finished();
      if (sweep_done_at < 0) sweep_done_at = item_total();
    endfunction

    function void commit_one();
      hzc_item          item;
      hzc_window_choice now;
      hzc_window_choice next;
      hzc_window        swept;
      int               w;
      bit               forced;
      item = items.pop_front();
      apply_truth(item);
      w = item.window;
      if (w >= 0) begin
        forced = sweep_done_at >= 0 && item_base >= sweep_done_at;
        now    = store[w];
        next   = new;
        for (int i = 0; i < now.alt.size(); i++) begin
          if (sweep_due[w] && !now.alt[i].swept) begin
            swept = now.alt[i].copy();
            sweep_window(swept, w);
            swept.swept = 1;
            apply_item(swept, item, w);
            next.add(swept);
            if (forced) continue;
          end
          apply_item(now.alt[i], item, w);
          next.add(now.alt[i]);
        end
        if (next.alt.size() > now.alt.size()) sweep_splits++;
        if (next.alt.size() > most_choices) most_choices = next.alt.size();
        store[w] = next;
      end
      item_base++;
    endfunction

    function void finish_sweep();
      hzc_window_choice now;
      hzc_window_choice next;
      for (int w = 0; w < 288; w++) begin
        if (!sweep_due[w]) continue;
        now  = store[w];
        next = new;
        for (int i = 0; i < now.alt.size(); i++) begin
          if (!now.alt[i].swept) sweep_window(now.alt[i], w);
          now.alt[i].swept = 0;
          next.add(now.alt[i]);
        end
        store[w]     = next;
        sweep_due[w] = 0;
      end
      sweep_done_at = -1;
    endfunction

    function hzc_flags advance(hzc_flags state, longint target);
      while (state.seen < target) begin
        hzc_item item;
        item = items[state.seen - item_base];
        if (item.op == OP_MARKER) state = marker_seen(state, item.tag);
        state.seen++;
      end
      return state;
    endfunction

    // A state is dropped when one at an earlier point, advanced to it, equals it:
    // that one allows every later choice the dropped one allows
    function void prune(ref hzc_flags list [$]);
      hzc_flags kept [$];
      for (int i = 0; i < list.size(); i++) begin
        bit drop;
        drop = 0;
        for (int j = 0; j < list.size() && !drop; j++)
          if (j != i && list[j].seen <= list[i].seen && advance(list[j], list[i].seen) == list[i])
            drop = (list[j] != list[i]) || (j < i);
        if (!drop) kept.push_back(list[i]);
      end
      list = kept;
    endfunction

    // Once per edge: items that every later primitive sees are folded in
    function void tick(longint now);
      longint    target;
      longint    lowest;
      int        setting_floor;
      hzc_flags  kept [$];
      if (outstanding.size() > 0) begin
        hzc_prim oldest;
        oldest = outstanding[0];
        target = oldest.seen_floor;
        setting_floor = oldest.first_setting;
      end else begin
        target = items_until(now - 10);
        setting_floor = bypass_ended;
      end
      for (int i = 0; i < states.size(); i++) begin
        hzc_flags state;
        state = (states[i].seen < target) ? advance(states[i], target) : states[i];
        if (state.setting < setting_floor) state.setting = setting_floor;
        kept.push_back(state);
      end
      prune(kept);
      states = kept;
      lowest = item_total();
      for (int i = 0; i < states.size(); i++)
        if (states[i].seen < lowest) lowest = states[i].seen;
      while (item_base < lowest) commit_one();
      if (sweep_done_at >= 0 && item_base >= sweep_done_at) finish_sweep();
    endfunction

    // Possible (farther, nearer) pairs and exact bits of window k for every
    // prefix 0..last of the pending items, into judged_* at k * (last + 1) + r
    function void judge_window(hzc_prim prim, int k, int last);
      hzc_window_choice choice;
      int        w;
      int        wx, wy;
      int        at;
      bit [14:0] code_lo;
      bit [14:0] code_hi;
      int        sweep_limit;
      bit        touched;
      bit [23:0] bound_lo [64];
      bit [23:0] bound_hi [64];

      w       = prim.window[k];
      wx      = (w % 144) % 12;
      wy      = (w % 144) / 12;
      at      = k * (last + 1);
      code_lo = prim.z_lo[23:9];
      code_hi = prim.z_hi[23:9];
      for (int r = 0; r <= last; r++) judged_pairs[at + r] = 0;
      sweep_limit = (sweep_done_at < 0) ? last : int'(sweep_done_at - item_base);
      if (sweep_limit > last) sweep_limit = last;

      // With no pending item on this window every prefix gives the same pairs
      touched = 0;
      for (int r = 0; r < last; r++)
        if (items[r].window == w) touched = 1;

      choice = store[w];
      for (int a = 0; a < choice.alt.size(); a++) begin
        hzc_window start;
        hzc_window win;
        hzc_window prefix;
        bit [3:0]  plain;
        bit [3:0]  swept;
        start = choice.alt[a];
        if (!touched) begin
          plain = pair_of(start, prim, k, code_lo, code_hi);
          swept = plain;
          if (sweep_due[w] && !start.swept) begin
            win = start.copy();
            sweep_window(win, w);
            swept = pair_of(win, prim, k, code_lo, code_hi);
          end
          for (int r = 0; r <= last; r++)
            judged_pairs[at + r] |= (sweep_due[w] && !start.swept && r > sweep_limit) ? swept : (plain | swept);
          continue;
        end
        win = start.copy();
        if (sweep_due[w] && !start.swept) begin
          // Not yet swept at this test
          for (int r = 0; r <= sweep_limit; r++) begin
            if (r > 0) apply_item(win, items[r - 1], w);
            judged_pairs[at + r] |= pair_of(win, prim, k, code_lo, code_hi);
          end
          // Swept after the first s items
          prefix = start.copy();
          for (int s = 0; s <= sweep_limit; s++) begin
            if (s > 0) apply_item(prefix, items[s - 1], w);
            win = prefix.copy();
            sweep_window(win, w);
            for (int r = s; r <= last; r++) begin
              if (r > s) apply_item(win, items[r - 1], w);
              judged_pairs[at + r] |= pair_of(win, prim, k, code_lo, code_hi);
            end
          end
        end else begin
          for (int r = 0; r <= last; r++) begin
            if (r > 0) apply_item(win, items[r - 1], w);
            judged_pairs[at + r] |= pair_of(win, prim, k, code_lo, code_hi);
          end
        end
      end

      // Exact bounds over the cells that the unrounded box covers
      for (int c = 0; c < 64; c++) begin
        int cx, cy;
        cx = 8 * wx + c % 8;
        cy = 8 * wy + c / 8;
        bound_lo[c] = 0;
        bound_hi[c] = 0;
        if (cx <= 89 && cy <= 89) begin
          bound_lo[c] = exact_lo[cell_index(prim.eye, cx, cy)];
          bound_hi[c] = exact_hi[cell_index(prim.eye, cx, cy)];
        end
      end
      for (int r = 0; r <= last; r++) begin
        if (r > 0) begin
          hzc_item item;
          int      size;
          item = items[r - 1];
          size = 1 << item.rate;
          if (item.window == w)
            for (int cy = item.cell_y; cy < item.cell_y + size && cy <= 89; cy++)
              for (int cx = item.cell_x; cx < item.cell_x + size && cx <= 89; cx++) begin
                bound_lo[8 * (cy - 8 * wy) + cx - 8 * wx] = item.z_lo;
                bound_hi[8 * (cy - 8 * wy) + cx - 8 * wx] = item.z_hi;
              end
        end
        judged_far[at + r]  = 1;
        judged_near[at + r] = 1;
        for (int c = 0; c < 64; c++)
          if (prim.exact_mask[k][c]) begin
            if (!(prim.z_lo > bound_hi[c])) judged_far[at + r] = 0;
            if (!(prim.z_hi < bound_lo[c])) judged_near[at + r] = 0;
          end
      end
    endfunction

    function bit [3:0] pair_of(hzc_window win, hzc_prim prim, int k, bit [14:0] code_lo, bit [14:0] code_hi);
      bit farther;
      bit nearer;
      farther = 1;
      nearer  = 1;
      for (int i = 0; i < prim.cell_count[k] && (farther || nearer); i++) begin
        int c;
        c = prim.cell_list[k][i];
        if (!(code_lo > win.hi[c])) farther = 0;
        if (!(code_hi < win.lo[c])) nearer = 0;
      end
      return 4'b0001 << (2 * farther + nearer);
    endfunction

    // Verdict port: returns 0 and sets message on a fault
    function bit check_verdict(longint edge_seen, bit [9:0] data);
      hzc_prim prim;
      int      result;

      message = "";
      result  = data[9:8];
      if (outstanding.size() == 0) begin
        message = $sformatf("verdict %s tag %0d with no primitive outstanding", result_name(result), data[7:0]);
        return 0;
      end
      prim = outstanding.pop_front();
      last_result    = result;
      last_windows   = prim.untested ? 0 : prim.windows;
      last_latency   = int'(edge_seen - prim.taken);
      if (prim.malformed) bad_prim_answered++;
      if (last_latency > latency_max) latency_max = last_latency;
      case (result)
        RESULT_DRAW:     count_draw++;
        RESULT_CULL:     count_cull++;
        RESULT_ACCEPT:   count_accept++;
        default:         count_untested++;
      endcase
      if (data[7:0] != prim.tag) begin
        message = $sformatf("verdict tag %0d where primitive tag %0d (taken at edge %0d) was due",
                            data[7:0], prim.tag, prim.taken);
        return 0;
      end

      judge(prim, edge_seen, result);
      if (judged_possible != (4'b0001 << result) && judged_possible != 0) free_choices++;
      if (!judged_match) begin
        if (judged_unsafe)
          message = $sformatf("%s for tag %0d is not safe on the exact bounds (%s)", result_name(result),
                              prim.tag, describe(prim));
        else
          message = $sformatf("%s for tag %0d, expected %s (%s)", result_name(result), prim.tag,
                              result_set_name(judged_possible), describe(prim));
        return 0;
      end
      checked[result]++;
      checked_zfunc[prim.z_func]++;
      checked_windows[prim.untested ? 0 : prim.windows]++;
      return 1;
    endfunction

    // For each state, reach[r] holds the outcomes still possible when the
    // current window sees the first r pending items: bit pair + 4 * exact
    // farther + 8 * exact nearer, pair being 2 * farther + nearer.
    function void judge(hzc_prim prim, longint edge_seen, int result);
      int        last;
      longint    seen_limit;
      hzc_flags  next [$];
      bit [15:0] reach [];
      bit [15:0] previous [];

      seen_limit   = items_until(edge_seen - 1);
      last         = int'(seen_limit - item_base);
      judged_pairs = new[4 * (last + 1)];
      judged_far   = new[4 * (last + 1)];
      judged_near  = new[4 * (last + 1)];
      if (!prim.untested)
        for (int k = 0; k < prim.windows; k++) judge_window(prim, k, last);

      judged_possible = 0;
      judged_match    = 0;
      judged_unsafe   = 0;
      judged_choice   = 0;
      judged_bypass   = 0;
      reach    = new[last + 1];
      previous = new[last + 1];
      for (int s = 0; s < states.size(); s++) begin
        int       lowest;
        int       first;
        hzc_flags flags;
        lowest = int'(((prim.seen_floor > states[s].seen) ? prim.seen_floor : states[s].seen) - item_base);
        if (lowest > last) lowest = last;

        // First window, then each later window at the same or a longer prefix
        for (int r = 0; r <= last; r++) reach[r] = 0;
        for (int r = lowest; r <= last; r++) begin
          if (prim.untested) reach[r] = 16'h1 << (3 + 4 + 8);
          else
            for (int q = 0; q < 4; q++)
              if (judged_pairs[r][q]) reach[r][q + 4 * judged_far[r] + 8 * judged_near[r]] = 1;
        end
        for (int k = 1; k < (prim.untested ? 1 : prim.windows); k++) begin
          bit [15:0] carried;
          int        at;
          at      = k * (last + 1);
          carried = 0;
          for (int r = 0; r <= last; r++) previous[r] = reach[r];
          for (int r = 0; r <= last; r++) begin
            carried  = carried | previous[r];
            reach[r] = 0;
            for (int t = 0; t < 16; t++) begin
              if (!carried[t]) continue;
              for (int q = 0; q < 4; q++)
                if (judged_pairs[at + r][q])
                  reach[r][((t % 4) & q) + 4 * ((t / 4) % 2 & judged_far[at + r]) +
                           8 * ((t / 8) & judged_near[at + r])] = 1;
            end
          end
        end

        // Settings open to this primitive; of a run of equal ones only the last
        // is kept, which allows every later verdict that the others allow
        first = (states[s].setting > prim.first_setting) ? states[s].setting : prim.first_setting;
        for (int p = first; p < bypass_setting.size(); p++)
          if (bypass_setting[p] != bypass_setting[first]) judged_choice = 1;

        // Flags at the last window, then the verdict under each setting
        flags = states[s];
        for (int r = lowest; r <= last; r++) begin
          flags = advance(flags, item_base + r);
          for (int t = 0; t < 16; t++) begin
            int plain;
            if (!reach[r][t]) continue;
            if (prim.untested) plain = RESULT_UNTESTED;
            else plain = result_of(prim.z_func, t[1], t[0], flags.dec, flags.inc);
            for (int p = first; p < bypass_setting.size(); p++) begin
              int       expected;
              hzc_flags after;
              if (p + 1 < bypass_setting.size() && bypass_setting[p + 1] == bypass_setting[p]) continue;
              expected = plain;
              if (bypass_setting[p] && (plain == RESULT_CULL || plain == RESULT_ACCEPT)) expected = RESULT_DRAW;
              if (prim.forced[result]) expected = result;
              judged_possible[expected] = 1;
              if (expected != result) continue;
              if (prim.forced == 0 && !holds_on_truth(prim.z_func, result, t[2], t[3])) begin
                judged_unsafe = 1;
                continue;
              end
              judged_match = 1;
              judged_bypass[bypass_setting[p]] = 1;

              // The flags follow the verdict that leaves
              after         = flags;
              after.setting = p;
              if (result != RESULT_CULL) begin
                if (lowers_depth(prim.z_func)) begin
                  after.dec     = 1;
                  after.dec_tag = prim.tag;
                end
                if (raises_depth(prim.z_func)) begin
                  after.inc     = 1;
                  after.inc_tag = prim.tag;
                end
              end
              if (next.size() == 0 || next[next.size() - 1] != after) next.push_back(after);
            end
          end
        end
      end
      if (prim.forced != 0) judged_possible |= prim.forced;

      // With no explanation, carry on from every state the primitive could have left
      if (!judged_match)
        for (int s = 0; s < states.size(); s++) next.push_back(advance(states[s], seen_limit));
      prune(next);
      states = next;
    endfunction

    function string describe(hzc_prim prim);
      return $sformatf("eye %0d box x %0d..%0d y %0d..%0d z %06h..%06h func %0d windows %0d%s taken at edge %0d",
                       prim.eye, $signed(prim.data[110:98]), $signed(prim.data[97:85]), $signed(prim.data[84:72]),
                       $signed(prim.data[71:59]), prim.z_lo, prim.z_hi, prim.z_func, prim.untested ? 0 : prim.windows,
                       prim.malformed ? " malformed" : "", prim.taken);
    endfunction

    // Flags read over APB in a quiet moment: keep the states that agree
    function bit flags_agree(bit dec, bit inc);
      hzc_flags kept [$];
      for (int s = 0; s < states.size(); s++)
        if (states[s].dec == dec && states[s].inc == inc) kept.push_back(states[s]);
      if (kept.size() == 0) return 0;
      states = kept;
      return 1;
    endfunction

  endclass

endpackage
