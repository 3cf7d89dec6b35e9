package tsr_model_pkg;

  typedef byte unsigned bytes_t[$];

  typedef struct packed {
    logic [47:0] sec;
    logic [29:0] ns;
    logic [31:0] frac;
  } time_t;

  // REQUEST CLASSES
  localparam int KIND_NONE     = 0;
  localparam int KIND_NTP      = 1;
  localparam int KIND_NTP_AUTH = 2;
  localparam int KIND_PTP      = 3;

  // OUTCOMES, ONE BIT EACH
  localparam int OUT_REPLY  = 0;
  localparam int OUT_SLOT   = 1;
  localparam int OUT_RATE   = 2;
  localparam int OUT_KEY    = 3;
  localparam int OUT_AUTH   = 4;
  localparam int OUT_BUSY   = 5;
  localparam int OUT_LAUNCH = 6;
  localparam int OUT_FLUSH  = 7;

  localparam logic [47:0] PTP_GROUP_MAC  = 48'h01005E000181;
  localparam logic [31:0] PTP_GROUP_IPV4 = 32'hE0000181;
  localparam longint      NS_PER_SEC     = 64'd1000000000;

  class tsr_model;

    // AES-128

    static byte unsigned sbox_table[256];
    static bit    sbox_ready = 1'b0;

    static function logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
      logic [7:0] product = 8'h00;
      for (int i = 0; i < 8; i++) begin
        if (b[0]) product ^= a;
        a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
        b = b >> 1;
      end
      return product;
    endfunction

    // S-box from the field inverse and the affine map
    static function void build_sbox();
      for (int x = 0; x < 256; x++) begin
        logic [7:0] inverse = 8'h00;
        logic [7:0] power = 8'h01;
        logic [7:0] base = 8'(x);
        logic [7:0] s;
        if (x != 0) begin
          // x^254
          for (int e = 0; e < 254; e++) power = gf_multiply(power, base);
          inverse = power;
        end
        s = inverse;
        for (int r = 1; r <= 4; r++) s ^= 8'((inverse << r) | (inverse >> (8 - r)));
        sbox_table[x] = s ^ 8'h63;
      end
      sbox_ready = 1'b1;
    endfunction

    static function logic [7:0] sbox(logic [7:0] x);
      if (!sbox_ready) build_sbox();
      return sbox_table[x];
    endfunction

    static function logic [7:0] xtime(logic [7:0] x);
      return {x[6:0], 1'b0} ^ (x[7] ? 8'h1b : 8'h00);
    endfunction

    // Byte 0 of key and block is bits 127:120
    static function logic [127:0] aes128_encrypt(logic [127:0] key, logic [127:0] block);
      logic [7:0] round_key[176];
      logic [7:0] state[16];
      logic [7:0] shifted[16];
      logic [7:0] word[4];
      logic [7:0] rcon = 8'h01;
      logic [127:0] result;

      // KEY EXPANSION
      for (int i = 0; i < 16; i++) round_key[i] = key[127-8*i -: 8];
      for (int i = 16; i < 176; i += 4) begin
        for (int j = 0; j < 4; j++) word[j] = round_key[i-4+j];
        if (i % 16 == 0) begin
          logic [7:0] first = word[0];
          word[0] = sbox(word[1]) ^ rcon;
          word[1] = sbox(word[2]);
          word[2] = sbox(word[3]);
          word[3] = sbox(first);
          rcon = xtime(rcon);
        end
        for (int j = 0; j < 4; j++) round_key[i+j] = round_key[i-16+j] ^ word[j];
      end

      // ROUNDS
      for (int i = 0; i < 16; i++) state[i] = block[127-8*i -: 8] ^ round_key[i];
      for (int round = 1; round <= 10; round++) begin
        for (int i = 0; i < 16; i++) state[i] = sbox(state[i]);
        for (int column = 0; column < 4; column++)
          for (int row = 0; row < 4; row++)
            shifted[row + 4*column] = state[row + 4*((column + row) % 4)];
        state = shifted;
        if (round != 10) begin
          for (int column = 0; column < 4; column++) begin
            logic [7:0] a0 = state[4*column];
            logic [7:0] a1 = state[4*column+1];
            logic [7:0] a2 = state[4*column+2];
            logic [7:0] a3 = state[4*column+3];
            state[4*column]   = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
            state[4*column+1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
            state[4*column+2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
            state[4*column+3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
          end
        end
        for (int i = 0; i < 16; i++) state[i] ^= round_key[16*round + i];
      end

      for (int i = 0; i < 16; i++) result[127-8*i -: 8] = state[i];
      return result;
    endfunction

    // AES-CMAC

    static function logic [127:0] cmac_double(logic [127:0] value);
      return {value[126:0], 1'b0} ^ (value[127] ? 128'h87 : 128'h0);
    endfunction

    static function logic [127:0] cmac_subkey(logic [127:0] key);
      return cmac_double(aes128_encrypt(key, 128'h0));
    endfunction

    // Whole blocks only, so the last block takes K1
    static function logic [127:0] cmac_tag(logic [127:0] key, logic [127:0] k1, bytes_t message);
      logic [127:0] chain = 128'h0;
      int blocks = message.size() / 16;
      for (int b = 0; b < blocks; b++) begin
        logic [127:0] data;
        for (int i = 0; i < 16; i++) data[127-8*i -: 8] = message[16*b + i];
        if (b == blocks - 1) data ^= k1;
        chain = aes128_encrypt(key, chain ^ data);
      end
      return chain;
    endfunction

    // CRC-32 AND CHECKSUMS

    static function logic [31:0] crc32(bytes_t data);
      logic [31:0] crc = 32'hFFFFFFFF;
      foreach (data[i]) begin
        crc ^= {24'h0, data[i]};
        for (int b = 0; b < 8; b++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      end
      return ~crc;
    endfunction

    static function logic [31:0] limiter_hash(logic [31:0] address, logic [31:0] seed);
      bytes_t data;
      logic [31:0] value = address ^ seed;
      for (int i = 0; i < 4; i++) data.push_back(value[31-8*i -: 8]);
      return crc32(data);
    endfunction

    static function logic [15:0] ones_sum(bytes_t data, int offset, int length);
      logic [31:0] sum = 0;
      for (int i = 0; i < length; i += 2) begin
        sum += {16'h0, data[offset+i], data[offset+i+1]};
        sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
      end
      return sum[15:0];
    endfunction

    // Checksum to place in a header whose checksum field is zero
    static function logic [15:0] ipv4_checksum(bytes_t data, int offset);
      return ~ones_sum(data, offset, 20);
    endfunction

    // TIME

    static function time_t time_advance(time_t value, logic [7:0] addend_ns, logic [31:0] addend_frac,
                                           longint cycles);
      longint per_second = NS_PER_SEC << 32;
      longint position = (longint'(value.ns) << 32) | longint'(value.frac);
      longint step = (longint'(addend_ns) << 32) | longint'(addend_frac);
      longint total = position + cycles * step;
      longint seconds = total / per_second;
      longint rest = total % per_second;
      time_t result;
      if (rest < 0) begin
        rest += per_second;
        seconds -= 1;
      end
      result.sec = value.sec + 48'(seconds);
      result.ns = 30'(rest >>> 32);
      result.frac = rest[31:0];
      return result;
    endfunction

    // Whole nanoseconds, fraction kept
    static function time_t time_add_ns(time_t value, longint delta);
      longint ns = longint'(value.ns) + delta;
      longint seconds = ns / NS_PER_SEC;
      time_t result = value;
      ns = ns % NS_PER_SEC;
      if (ns < 0) begin
        ns += NS_PER_SEC;
        seconds -= 1;
      end
      result.sec = value.sec + 48'(seconds);
      result.ns = 30'(ns);
      return result;
    endfunction

    static function time_t time_step(time_t value, logic [31:0] step_sec, logic [31:0] step_ns);
      time_t result = time_add_ns(value, longint'(signed'(step_ns)));
      result.sec = result.sec + 48'(longint'(signed'(step_sec)));
      return result;
    endfunction

    static function logic [31:0] ntp_fraction(logic [29:0] ns);
      logic [63:0] product = 64'(ns) * 64'd18446744074;
      return product[63:32];
    endfunction

    static function logic [63:0] ntp_form(time_t value, logic [31:0] offset);
      logic [31:0] seconds = value.sec[31:0] + offset;
      return {seconds, ntp_fraction(value.ns)};
    endfunction

    static function bit time_equal_ns(time_t a, time_t b);
      return a.sec == b.sec && a.ns == b.ns;
    endfunction

    // LAUNCH RULE

    // LINK_SPEED 3 runs at 10 Mb/s, as 2 does
    static function longint byte_cycles_q16(int speed);
      case (speed)
        1: return 697377;
        2, 3: return 6973770;
        default: return 69738;
      endcase
    endfunction

    static function longint wire_q16(int reply_bytes, int speed);
      return longint'(reply_bytes + 24) * byte_cycles_q16(speed);
    endfunction

    static function int reply_bytes(int kind, bit vlan);
      int size = (kind == KIND_NTP) ? 90 : (kind == KIND_NTP_AUTH) ? 110 : 96;
      return vlan ? size + 4 : size;
    endfunction

    static function longint ceil_q16(longint value);
      return (value + 65535) >>> 16;
    endfunction

    // E is a whole cycle, F and W carry a 16-bit fraction
    static function void launch_rule(longint earliest, longint free_q16, longint wire_time,
                                        output longint launch, output longint free_next);
      longint start = earliest <<< 16;
      if (free_q16 > start) start = free_q16;
      launch = ceil_q16(start);
      free_next = start + wire_time;
    endfunction

    // A flush in cycle w sets F to the later of w and L + W of the port's last reply sent with
    // its launch cycle L at or before w, where W is at the link speed in force when it was sent
    static function longint flush_free(longint flush_cycle, longint sent_end_q16);
      longint free_q16 = flush_cycle <<< 16;
      if (sent_end_q16 > free_q16) free_q16 = sent_end_q16;
      return free_q16;
    endfunction

    // DROP PRECEDENCE

    // The limiter decides first, so a request over the rate is never looked at for its key
    // or digest. An authenticated request is decided only once its key is known, so an unknown
    // key counts as a key drop whether or not a reply slot and a scheduler entry are free
    // (no_room). Slot drops are decided elsewhere.
    static function int request_outcome(int kind, bit over_rate, bit key_unknown, bit digest_bad,
                                        bit no_room = 1'b0);
      if (over_rate) return OUT_RATE;
      if (kind == KIND_NTP_AUTH && key_unknown) return OUT_KEY;
      if (no_room) return OUT_BUSY;
      if (kind == KIND_NTP_AUTH && digest_bad) return OUT_AUTH;
      return OUT_REPLY;
    endfunction

    // FIELDS

    static function logic [15:0] get16(bytes_t data, int offset);
      return {data[offset], data[offset+1]};
    endfunction

    static function logic [31:0] get32(bytes_t data, int offset);
      return {data[offset], data[offset+1], data[offset+2], data[offset+3]};
    endfunction

    static function logic [47:0] get48(bytes_t data, int offset);
      return {get16(data, offset), get32(data, offset + 2)};
    endfunction
  endclass

  // CONFIGURATION

  class tsr_config;
    logic [31:0] ctrl;
    logic [15:0] lat_auth;
    logic [15:0] lat_plain;
    logic [15:0] lat_ptp;
    logic [31:0] ntp_cfg;
    logic [31:0] root_delay;
    logic [31:0] root_disp;
    logic [31:0] refid;
    logic [31:0] ref_sec;
    logic [31:0] ref_frac;
    logic [31:0] ntp_sec_offset;
    logic [31:0] clock_id_hi;
    logic [31:0] clock_id_lo;
    logic [31:0] ptp_cfg;
    logic [15:0] lim_interval;
    logic [15:0] lim_tolerance;
    logic [23:0] lim_prescale;
    logic [31:0] lim_seed;
    logic [7:0]  addend_ns;
    logic [31:0] addend_frac;
    logic [47:0] mac[2];
    logic [31:0] ipv4[2];
    int          link_speed[2];
    logic [15:0] egress[2];
    logic [15:0] ingress[2];

    function new();
      reset();
    endfunction

    function void reset();
      ctrl = 0;
      lat_auth = 74;
      lat_plain = 50;
      lat_ptp = 50;
      ntp_cfg = 32'h00E51003;
      root_delay = 0;
      root_disp = 0;
      refid = 0;
      ref_sec = 0;
      ref_frac = 0;
      ntp_sec_offset = 32'h83AA7E5B;
      clock_id_hi = 0;
      clock_id_lo = 0;
      ptp_cfg = 0;
      lim_interval = 0;
      lim_tolerance = 0;
      lim_prescale = 24'hFFFFF;
      lim_seed = 0;
      addend_ns = 7;
      addend_frac = 32'h849BA5E3;
      for (int p = 0; p < 2; p++) begin
        mac[p] = 0;
        ipv4[p] = 0;
        link_speed[p] = 0;
        egress[p] = 0;
        ingress[p] = 0;
      end
    endfunction

    function int class_latency(int kind);
      case (kind)
        KIND_NTP_AUTH: return int'(lat_auth);
        KIND_NTP: return int'(lat_plain);
        default: return int'(lat_ptp);
      endcase
    endfunction

    // NTP_CFG, NTP_ROOT_DELAY, NTP_ROOT_DISP, NTP_REFID, NTP_REF_SEC, NTP_REF_FRAC
    function void header_registers(output logic [31:0] values[6]);
      values[0] = ntp_cfg;
      values[1] = root_delay;
      values[2] = root_disp;
      values[3] = refid;
      values[4] = ref_sec;
      values[5] = ref_frac;
    endfunction

    function void set_header_registers(logic [31:0] values[6]);
      ntp_cfg = values[0];
      root_delay = values[1];
      root_disp = values[2];
      refid = values[3];
      ref_sec = values[4];
      ref_frac = values[5];
    endfunction
  endclass

  // REQUEST FRAMES

  class tsr_request;
    int          kind = KIND_NTP;
    logic [47:0] dst_mac;
    logic [47:0] src_mac;
    bit          vlan = 1'b0;
    logic [15:0] tci = 16'h0;
    logic [15:0] ethertype = 16'h0800;
    logic [15:0] inner_ethertype = 16'h0800;
    logic [7:0]  version_ihl = 8'h45;
    logic [7:0]  tos = 8'h00;
    int          total_length_delta = 0;
    logic [15:0] identification = 16'h1234;
    logic [15:0] flags_fragment = 16'h4000;
    logic [7:0]  ttl = 8'd64;
    logic [7:0]  protocol = 8'd17;
    bit          checksum_bad = 1'b0;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port = 16'd123;
    logic [15:0] dst_port = 16'd123;
    int          udp_length_delta = 0;
    logic [15:0] udp_checksum = 16'h0;
    byte unsigned ntp[48];
    logic [31:0] key_id = 0;
    logic [127:0] key = 0;
    logic [127:0] k1 = 0;
    bit          digest_bad = 1'b0;
    byte unsigned ptp[44];
    int          payload_extra = 0;
    int          frame_extra = 0;
    int          frame_cut = 0;

    function new();
      for (int i = 0; i < 48; i++) ntp[i] = 8'($urandom);
      ntp[0] = 8'h23;
      for (int i = 0; i < 44; i++) ptp[i] = 8'($urandom);
      ptp[0] = 8'h01;
      ptp[1] = 8'h02;
      ptp[2] = 8'd0;
      ptp[3] = 8'd44;
      ptp[4] = 8'd0;
      ptp[5] = 8'd0;
      ptp[6] = 8'd0;
      ptp[7] = 8'd0;
      for (int i = 16; i < 20; i++) ptp[i] = 8'd0;
      ptp[32] = 8'd1;
      ptp[33] = 8'h7F;
      udp_checksum = 16'($urandom);
    endfunction

    function void set_ntp_transmit(logic [63:0] stamp);
      for (int i = 0; i < 8; i++) ntp[40+i] = stamp[63-8*i -: 8];
    endfunction

    function bytes_t ntp_header();
      bytes_t header;
      for (int i = 0; i < 48; i++) header.push_back(ntp[i]);
      return header;
    endfunction

    function logic [127:0] digest();
      logic [127:0] tag = tsr_model::cmac_tag(key, k1, ntp_header());
      if (digest_bad) tag[5] = ~tag[5];
      return tag;
    endfunction

    function bytes_t payload();
      bytes_t data;
      if (kind == KIND_PTP) begin
        for (int i = 0; i < 44; i++) data.push_back(ptp[i]);
      end else if (kind == KIND_NTP || kind == KIND_NTP_AUTH) begin
        data = ntp_header();
        if (kind == KIND_NTP_AUTH) begin
          logic [127:0] tag = digest();
          for (int i = 0; i < 4; i++) data.push_back(key_id[31-8*i -: 8]);
          for (int i = 0; i < 16; i++) data.push_back(tag[127-8*i -: 8]);
        end
      end
      for (int i = 0; i < payload_extra; i++) data.push_back(8'($urandom));
      return data;
    endfunction

    function bytes_t build();
      bytes_t frame;
      bytes_t body = payload();
      int ip_start;
      logic [15:0] total = 16'(28 + body.size() + total_length_delta);
      logic [15:0] udp_length = 16'(8 + body.size() + udp_length_delta);
      logic [15:0] checksum;

      // ETHERNET
      for (int i = 0; i < 6; i++) frame.push_back(dst_mac[47-8*i -: 8]);
      for (int i = 0; i < 6; i++) frame.push_back(src_mac[47-8*i -: 8]);
      if (vlan) begin
        frame.push_back(8'h81);
        frame.push_back(8'h00);
        frame.push_back(tci[15:8]);
        frame.push_back(tci[7:0]);
        frame.push_back(inner_ethertype[15:8]);
        frame.push_back(inner_ethertype[7:0]);
      end else begin
        frame.push_back(ethertype[15:8]);
        frame.push_back(ethertype[7:0]);
      end

      // IPV4
      ip_start = frame.size();
      frame.push_back(version_ihl);
      frame.push_back(tos);
      frame.push_back(total[15:8]);
      frame.push_back(total[7:0]);
      frame.push_back(identification[15:8]);
      frame.push_back(identification[7:0]);
      frame.push_back(flags_fragment[15:8]);
      frame.push_back(flags_fragment[7:0]);
      frame.push_back(ttl);
      frame.push_back(protocol);
      frame.push_back(8'h00);
      frame.push_back(8'h00);
      for (int i = 0; i < 4; i++) frame.push_back(src_ip[31-8*i -: 8]);
      for (int i = 0; i < 4; i++) frame.push_back(dst_ip[31-8*i -: 8]);
      checksum = tsr_model::ipv4_checksum(frame, ip_start);
      if (checksum_bad) checksum ^= 16'h0100;
      frame[ip_start+10] = checksum[15:8];
      frame[ip_start+11] = checksum[7:0];

      // UDP
      frame.push_back(src_port[15:8]);
      frame.push_back(src_port[7:0]);
      frame.push_back(dst_port[15:8]);
      frame.push_back(dst_port[7:0]);
      frame.push_back(udp_length[15:8]);
      frame.push_back(udp_length[7:0]);
      frame.push_back(udp_checksum[15:8]);
      frame.push_back(udp_checksum[7:0]);

      foreach (body[i]) frame.push_back(body[i]);
      for (int i = 0; i < frame_extra; i++) frame.push_back(8'($urandom));
      for (int i = 0; i < frame_cut; i++) void'(frame.pop_back());
      return frame;
    endfunction
  endclass

  // RATE LIMITER

  class tsr_limiter;
    bit          valid[256][4];
    logic [14:0] tag[256][4];
    longint      tat[256][4];

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < 256; s++)
        for (int w = 0; w < 4; w++) begin
          valid[s][w] = 1'b0;
          tag[s][w] = 0;
          tat[s][w] = 0;
        end
    endfunction

    // t counts ticks without wrapping. Every live entry lies within 2^15 ticks of t, where
    // the 16-bit differences of the specification equal these. An entry 2^14 ticks or more
    // in the past reads as invalid, because the walk clears it at a time the model does not
    // know and it passes with a full burst either way.
    function bit lookup(logic [31:0] address, logic [31:0] seed, longint t, logic [15:0] interval,
                        logic [15:0] tolerance, bit update);
      logic [31:0] hash = tsr_model::limiter_hash(address, seed);
      int set = int'(hash[7:0]);
      logic [14:0] client = hash[22:8];
      bit live[4];
      int found = -1;
      int victim = -1;
      for (int w = 0; w < 4; w++) begin
        live[w] = valid[set][w] && t - tat[set][w] < 16384;
        if (live[w] && tag[set][w] == client && found < 0) found = w;
      end
      if (found >= 0) begin
        if (tat[set][found] - t > longint'(tolerance)) return 1'b0;
        if (update) tat[set][found] = (tat[set][found] > t ? tat[set][found] : t) + longint'(interval);
        return 1'b1;
      end
      for (int w = 0; w < 4; w++)
        if (!live[w] && victim < 0) victim = w;
      if (victim < 0) begin
        victim = 0;
        for (int w = 1; w < 4; w++)
          if (tat[set][w] < tat[set][victim]) victim = w;
      end
      if (update) begin
        valid[set][victim] = 1'b1;
        tag[set][victim] = client;
        tat[set][victim] = t + longint'(interval);
      end
      return 1'b1;
    endfunction
  endclass

  class tsr_frames;

    // REQUEST BUILDERS

    // Spread over all 32 bits, so that every hash input bit varies between clients
    static function logic [31:0] client_ip(int client);
      return 32'h0A00004D ^ (32'(client) * 32'h9E3779B1);
    endfunction

    static function logic [47:0] client_mac(int client);
      return {16'h0200, 32'(client) ^ 32'h5EED0000};
    endfunction

    // The transmit timestamp carries id, so that each reply names its request
    static function tsr_request ntp_request(tsr_config configuration, int port, int client, int kind,
                                            logic [31:0] key_id, logic [127:0] key, logic [127:0] k1, bit vlan,
                                            int id);
      tsr_request request = new;
      request.kind = kind;
      request.dst_mac = configuration.mac[port];
      request.src_mac = client_mac(client);
      request.src_ip = client_ip(client);
      request.dst_ip = configuration.ipv4[port];
      request.src_port = 16'(1024 + client);
      request.dst_port = 16'd123;
      request.vlan = vlan;
      request.tci = 16'($urandom);
      request.ntp[0] = {2'($urandom), ($urandom_range(0, 1) != 0) ? 3'd4 : 3'd3, 3'd3};
      request.set_ntp_transmit({32'(id), 32'($urandom)});
      request.identification = 16'($urandom);
      if (kind == KIND_NTP_AUTH) begin
        request.key_id = key_id;
        request.key = key;
        request.k1 = k1;
      end
      return request;
    endfunction

    // The sequenceId and the clockIdentity carry id
    static function tsr_request ptp_request(tsr_config configuration, int port, int client, bit group, bit vlan,
                                            int id);
      tsr_request request = new;
      request.kind = KIND_PTP;
      request.dst_mac = group ? PTP_GROUP_MAC : configuration.mac[port];
      request.src_mac = client_mac(client);
      request.src_ip = client_ip(client);
      request.dst_ip = group ? PTP_GROUP_IPV4 : configuration.ipv4[port];
      request.src_port = 16'd319;
      request.dst_port = 16'd319;
      request.vlan = vlan;
      request.tci = 16'($urandom);
      request.ptp[0] = {4'($urandom), 4'h1};
      request.ptp[4] = configuration.ptp_cfg[7:0];
      request.ptp[6] = 8'($urandom) & 8'h04;
      for (int i = 0; i < 4; i++) request.ptp[20+i] = 8'(id >> (24 - 8*i));
      request.ptp[30] = 8'(id >> 8);
      request.ptp[31] = 8'(id);
      return request;
    endfunction

    // REQUEST PARSING

    // Returns the class of a frame. early is set when the frame passes every condition known
    // when its UDP destination port arrives, late_length_only when whatever fails after that
    // is tuser or the frame length, the two faults stated to leave the credit used.
    static function int classify(bytes_t frame, bit tuser, tsr_config configuration, int port,
                                    output bit early, output bit late_length_only);
      int size = frame.size();
      int ip;
      int udp;
      logic [47:0] destination;
      logic [15:0] ethertype;
      logic [31:0] ip_destination;
      logic [15:0] port_number;
      bit mac_own;
      bit mac_group;
      bit ip_own;
      bit ip_group;
      bit port_enabled;
      bit is_ntp;
      bit is_ptp;
      int payload_size;
      logic [15:0] total;
      logic [15:0] udp_length;
      bit lengths_ok;
      bit frame_length_ok;
      bit payload_ok;

      early = 1'b0;
      late_length_only = 1'b0;
      if (size < 14) return KIND_NONE;
      destination = tsr_model::get48(frame, 0);
      ethertype = tsr_model::get16(frame, 12);
      ip = 14;
      if (ethertype == 16'h8100) begin
        if (size < 18) return KIND_NONE;
        ethertype = tsr_model::get16(frame, 16);
        ip = 18;
      end
      if (ethertype != 16'h0800) return KIND_NONE;
      if (size < ip + 28) return KIND_NONE;
      if (frame[ip] != 8'h45) return KIND_NONE;
      if (tsr_model::ones_sum(frame, ip, 20) != 16'hFFFF) return KIND_NONE;
      if ((tsr_model::get16(frame, ip + 6) & 16'h3FFF) != 0) return KIND_NONE;
      if (frame[ip+9] != 8'd17) return KIND_NONE;
      ip_destination = tsr_model::get32(frame, ip + 16);
      udp = ip + 20;
      port_number = tsr_model::get16(frame, udp + 2);

      mac_own = destination == configuration.mac[port];
      mac_group = destination == PTP_GROUP_MAC;
      ip_own = ip_destination == configuration.ipv4[port];
      ip_group = ip_destination == PTP_GROUP_IPV4;
      port_enabled = configuration.ctrl[port];
      is_ntp = port_number == 16'd123 && mac_own && ip_own && configuration.ctrl[2];
      is_ptp = port_number == 16'd319 && (mac_own || mac_group) && (ip_own || ip_group) && configuration.ctrl[3];
      if (!(port_enabled && (is_ntp || is_ptp))) return KIND_NONE;
      early = 1'b1;

      // LENGTHS AND PAYLOAD
      total = tsr_model::get16(frame, ip + 2);
      udp_length = tsr_model::get16(frame, udp + 4);
      payload_ok = 1'b0;
      if (is_ntp) begin
        payload_size = (int'(udp_length) == 8 + 68) ? 68 : 48;
        if (size >= udp + 9) begin
          logic [7:0] first = frame[udp+8];
          payload_ok = first[2:0] == 3'd3 && (first[5:3] == 3'd3 || first[5:3] == 3'd4);
        end
      end else begin
        payload_size = 44;
        if (size >= udp + 13) begin
          payload_ok = frame[udp+8][3:0] == 4'd1 && frame[udp+9][3:0] == 4'd2 &&
                       tsr_model::get16(frame, udp + 10) == 16'd44 && frame[udp+12] == configuration.ptp_cfg[7:0];
        end
      end
      lengths_ok = int'(total) == 28 + payload_size && int'(udp_length) == 8 + payload_size;
      frame_length_ok = size == ip + 28 + payload_size;
      late_length_only = lengths_ok && payload_ok;
      if (!(lengths_ok && payload_ok && frame_length_ok) || tuser) return KIND_NONE;
      if (is_ptp) return KIND_PTP;
      return payload_size == 68 ? KIND_NTP_AUTH : KIND_NTP;
    endfunction

    // The enables are read at the beat of the UDP destination port and at the last beat, and
    // a frame is a request only if they allow it at both. lookup_ctrl is CTRL at the first.
    static function int request_class(bytes_t frame, bit tuser, tsr_config configuration, int port,
                                      logic [31:0] lookup_ctrl);
      tsr_config both = new configuration;
      bit early;
      bit late_length_only;
      both.ctrl = configuration.ctrl & lookup_ctrl;
      return classify(frame, tuser, both, port, early, late_length_only);
    endfunction

    // REPLY FRAMES

    static function bytes_t expected_reply(tsr_request request, tsr_config configuration, int port,
                                              time_t t2, time_t t3, logic [127:0] key, logic [127:0] k1);
      bytes_t frame;
      bytes_t body;
      bit group = request.kind == KIND_PTP && request.dst_ip == PTP_GROUP_IPV4;
      logic [47:0] destination = group ? PTP_GROUP_MAC : request.src_mac;
      logic [31:0] ip_destination = group ? PTP_GROUP_IPV4 : request.src_ip;
      logic [15:0] total;
      logic [15:0] checksum;
      int ip_start;

      // PAYLOAD
      if (request.kind == KIND_PTP) begin
        logic [15:0] port_number = 16'(port + 1);
        body.push_back({request.ptp[0][7:4], 4'h9});
        body.push_back(request.ptp[1]);
        body.push_back(8'd0);
        body.push_back(8'd54);
        body.push_back(request.ptp[4]);
        body.push_back(8'd0);
        body.push_back(request.ptp[6] & 8'h04);
        body.push_back(8'd0);
        for (int i = 8; i < 16; i++) body.push_back(request.ptp[i]);
        for (int i = 16; i < 20; i++) body.push_back(8'd0);
        for (int i = 0; i < 4; i++) body.push_back(configuration.clock_id_hi[31-8*i -: 8]);
        for (int i = 0; i < 4; i++) body.push_back(configuration.clock_id_lo[31-8*i -: 8]);
        body.push_back(port_number[15:8]);
        body.push_back(port_number[7:0]);
        body.push_back(request.ptp[30]);
        body.push_back(request.ptp[31]);
        body.push_back(8'd3);
        body.push_back(configuration.ptp_cfg[15:8]);
        for (int i = 0; i < 6; i++) body.push_back(t2.sec[47-8*i -: 8]);
        for (int i = 0; i < 4; i++) body.push_back(8'({2'b00, t2.ns} >> (24 - 8*i)));
        for (int i = 20; i < 30; i++) body.push_back(request.ptp[i]);
      end else begin
        logic [63:0] receive = tsr_model::ntp_form(t2, configuration.ntp_sec_offset);
        logic [63:0] transmit = tsr_model::ntp_form(t3, configuration.ntp_sec_offset);
        body.push_back({configuration.ntp_cfg[1:0], request.ntp[0][5:3], 3'd4});
        body.push_back(configuration.ntp_cfg[15:8]);
        body.push_back(request.ntp[2]);
        body.push_back(configuration.ntp_cfg[23:16]);
        for (int i = 0; i < 4; i++) body.push_back(configuration.root_delay[31-8*i -: 8]);
        for (int i = 0; i < 4; i++) body.push_back(configuration.root_disp[31-8*i -: 8]);
        for (int i = 0; i < 4; i++) body.push_back(configuration.refid[31-8*i -: 8]);
        for (int i = 0; i < 4; i++) body.push_back(configuration.ref_sec[31-8*i -: 8]);
        for (int i = 0; i < 4; i++) body.push_back(configuration.ref_frac[31-8*i -: 8]);
        for (int i = 40; i < 48; i++) body.push_back(request.ntp[i]);
        for (int i = 0; i < 8; i++) body.push_back(receive[63-8*i -: 8]);
        for (int i = 0; i < 8; i++) body.push_back(transmit[63-8*i -: 8]);
        if (request.kind == KIND_NTP_AUTH) begin
          logic [127:0] tag = tsr_model::cmac_tag(key, k1, body);
          for (int i = 0; i < 4; i++) body.push_back(request.key_id[31-8*i -: 8]);
          for (int i = 0; i < 16; i++) body.push_back(tag[127-8*i -: 8]);
        end
      end

      // ETHERNET
      for (int i = 0; i < 6; i++) frame.push_back(destination[47-8*i -: 8]);
      for (int i = 0; i < 6; i++) frame.push_back(configuration.mac[port][47-8*i -: 8]);
      if (request.vlan) begin
        frame.push_back(8'h81);
        frame.push_back(8'h00);
        frame.push_back(request.tci[15:8]);
        frame.push_back(request.tci[7:0]);
      end
      frame.push_back(8'h08);
      frame.push_back(8'h00);

      // IPV4
      ip_start = frame.size();
      total = 16'(28 + body.size());
      frame.push_back(8'h45);
      frame.push_back(8'h00);
      frame.push_back(total[15:8]);
      frame.push_back(total[7:0]);
      frame.push_back(8'h00);
      frame.push_back(8'h00);
      frame.push_back(8'h40);
      frame.push_back(8'h00);
      frame.push_back(8'd64);
      frame.push_back(8'd17);
      frame.push_back(8'h00);
      frame.push_back(8'h00);
      for (int i = 0; i < 4; i++) frame.push_back(configuration.ipv4[port][31-8*i -: 8]);
      for (int i = 0; i < 4; i++) frame.push_back(ip_destination[31-8*i -: 8]);
      checksum = tsr_model::ipv4_checksum(frame, ip_start);
      frame[ip_start+10] = checksum[15:8];
      frame[ip_start+11] = checksum[7:0];

      // UDP
      begin
        logic [15:0] source_port = request.kind == KIND_PTP ? 16'd320 : 16'd123;
        logic [15:0] destination_port = request.kind == KIND_PTP ? 16'd320 : request.src_port;
        logic [15:0] udp_length = 16'(8 + body.size());
        frame.push_back(source_port[15:8]);
        frame.push_back(source_port[7:0]);
        frame.push_back(destination_port[15:8]);
        frame.push_back(destination_port[7:0]);
        frame.push_back(udp_length[15:8]);
        frame.push_back(udp_length[7:0]);
        frame.push_back(8'h00);
        frame.push_back(8'h00);
      end

      foreach (body[i]) frame.push_back(body[i]);
      return frame;
    endfunction

    // SENT REPLY HEADER

    static function int reply_payload(bytes_t frame);
      int offset = (frame.size() >= 14 && tsr_model::get16(frame, 12) == 16'h8100) ? 18 : 14;
      return offset + 28;
    endfunction

    static function bytes_t reply_ntp_header(bytes_t frame);
      bytes_t header;
      int payload = reply_payload(frame);
      for (int i = 0; i < 48 && payload + i < frame.size(); i++) header.push_back(frame[payload+i]);
      return header;
    endfunction

    // The header registers as an NTP header shows them, bits outside the fields zero
    static function void header_fields(bytes_t header, output logic [31:0] values[6]);
      values[0] = {8'h00, header[3], header[1], 6'h00, header[0][7:6]};
      for (int i = 1; i < 6; i++) values[i] = tsr_model::get32(header, 4 * i);
    endfunction

    static function bytes_t header_with_fields(bytes_t header, logic [31:0] values[6]);
      bytes_t result = header;
      result[0] = {values[0][1:0], header[0][5:0]};
      result[1] = values[0][15:8];
      result[3] = values[0][23:16];
      for (int i = 1; i < 6; i++)
        for (int b = 0; b < 4; b++) result[4*i+b] = values[i][31-8*b -: 8];
      return result;
    endfunction

    static function logic [127:0] reply_digest(bytes_t frame);
      int payload = reply_payload(frame);
      logic [127:0] tag = 128'h0;
      for (int i = 0; i < 16 && payload + 52 + i < frame.size(); i++) tag[127-8*i -: 8] = frame[payload+52+i];
      return tag;
    endfunction

    // The digest against the header bytes actually sent
    static function bit reply_digest_matches(bytes_t frame, logic [127:0] key, logic [127:0] k1);
      if (frame.size() < reply_payload(frame) + 68) return 1'b0;
      return tsr_model::cmac_tag(key, k1, reply_ntp_header(frame)) == reply_digest(frame);
    endfunction

    // SELF CHECK AGAINST PUBLISHED VECTORS

    static function bytes_t bytes_of(logic [511:0] value, int count);
      bytes_t data;
      for (int i = 0; i < count; i++) data.push_back(value[511-8*i -: 8]);
      return data;
    endfunction

    static function int self_check();
      int failures = 0;
      logic [127:0] rfc_key = 128'h2b7e151628aed2a6abf7158809cf4f3c;
      logic [127:0] k1;
      logic [511:0] message = {128'h6bc1bee22e409f96e93d7e117393172a, 128'hae2d8a571e03ac9c9eb76fac45af8e51,
                               128'h30c81c46a35ce411e5fbc1191a0a52ef, 128'hf69f2445df4f9b17ad2b417be66c3710};
      bytes_t check_string;

      // FIPS 197, appendix C.1
      if (tsr_model::aes128_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff) !==
          128'h69c4e0d86a7b0430d8cdb78070b4c55a) begin
        $display("BENCH FAIL model: AES-128 differs from FIPS 197 C.1");
        failures++;
      end

      // RFC 4493, section 4
      if (tsr_model::aes128_encrypt(rfc_key, 128'h0) !== 128'h7df76b0c1ab899b33e42f047b91b546f) begin
        $display("BENCH FAIL model: AES-128(K, 0) differs from RFC 4493");
        failures++;
      end
      k1 = tsr_model::cmac_subkey(rfc_key);
      if (k1 !== 128'hfbeed618357133667c85e08f7236a8de) begin
        $display("BENCH FAIL model: K1 differs from RFC 4493");
        failures++;
      end
      if (tsr_model::cmac_tag(rfc_key, k1, bytes_of(message, 16)) !== 128'h070a16b46b4d4144f79bdd9dd04a287c) begin
        $display("BENCH FAIL model: 16-byte AES-CMAC differs from RFC 4493");
        failures++;
      end
      if (tsr_model::cmac_tag(rfc_key, k1, bytes_of(message, 64)) !== 128'h51f0bebf7e3b9d92fc49741779363cfe) begin
        $display("BENCH FAIL model: 64-byte AES-CMAC differs from RFC 4493");
        failures++;
      end

      // CRC-32 check value of "123456789"
      for (int i = 0; i < 9; i++) check_string.push_back(8'h31 + 8'(i));
      if (tsr_model::crc32(check_string) !== 32'hCBF43926) begin
        $display("BENCH FAIL model: CRC-32 check value");
        failures++;
      end
      return failures;
    endfunction
  endclass

endpackage
