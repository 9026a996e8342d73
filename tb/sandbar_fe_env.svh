// ----------------------------------------------------------------------------
// sandbar_fe_env.svh  Neighbor buffers and rx cell sources
// ----------------------------------------------------------------------------

import sandbar_ref_pkg::*;

// ============================================================================
// Downstream element behind one tx link
// ============================================================================

class tb_neighbor;
  int        link;
  bit        pass_through;
  bit        timed;
  int        link_delay;
  int        phase_shift;
  longint    flight_due[$];
  int        flight_queue[$];
  bit        flight_named[$];
  longint    joined[$];
  longint    leave_at;
  int        occupancy[LINKS];
  int        named[LINKS];
  int        total;
  int        arrivals[$];
  bit        arrival_named[$];
  bit [47:0] snapshots[longint];
  bit        checked;
  bit        blocked[LINKS];
  int        drain_every;
  int        drain_count;
  int        queue_cap;
  int        buf_size;
  int        peak_queue;
  int        peak_total;
  int        errors;
  longint    received;

  function new(int link_index, int cells);
    link         = link_index;
    pass_through = 0;
    timed        = 0;
    link_delay   = 0;
    phase_shift  = 0;
    checked      = 1;
    drain_every  = 1;
    drain_count  = 0;
    queue_cap    = RESET_QUEUE_CAP;
    buf_size     = cells;
    errors       = 0;
    received     = 0;
    empty();
  endfunction

  function void empty();
    total = 0;
    arrivals.delete();
    arrival_named.delete();
    joined.delete();
    flight_due.delete();
    flight_queue.delete();
    flight_named.delete();
    snapshots.delete();
    leave_at = -1;
    for (int queue = 0; queue < LINKS; queue++) begin
      occupancy[queue] = 0;
      named[queue]     = 0;
      blocked[queue]   = 0;
    end
    peak_queue = 0;
    peak_total = 0;
  endfunction

  function void block(int queue);
    blocked[queue] = 1;
  endfunction

  function void unblock_all();
    for (int queue = 0; queue < LINKS; queue++) blocked[queue] = 0;
  endfunction

  // Occupancy without cells behind it, as left by earlier traffic
  function void preload(int queue, int cells);
    repeat (cells) begin
      arrivals.push_back(queue);
      arrival_named.push_back(1);
      joined.push_back(0);
      occupancy[queue]++;
      named[queue]++;
      total++;
    end
  endfunction

  function void take(int k);
    occupancy[arrivals[k]]--;
    if (arrival_named[k]) named[arrivals[k]]--;
    total--;
    arrivals.delete(k);
    arrival_named.delete(k);
    joined.delete(k);
  endfunction

  function void fill(int cells);
    int queue;
    queue = 0;
    empty();
    while (cells > 0) begin
      int part;
      part = (cells > queue_cap) ? queue_cap : cells;
      preload(queue, part);
      cells -= part;
      queue++;
    end
  endfunction

  function void remove(int queue, int cells);
    for (int k = arrivals.size() - 1; k >= 0 && cells > 0; k--)
      if (arrivals[k] == queue) begin
        take(k);
        cells--;
      end
  endfunction

  function int in_flight();
    return flight_due.size();
  endfunction

  // A cell whose beat 0 left the tx pins in cycle beat0 reaches the neighbor's queue link_delay
  // cycles later, or in timed mode when that element would select it. A cell whose DQUEUE names
  // no queue goes where the neighbor's own route table would send it, which is taken to be
  // queue DEST mod 12.
  function void send(int dqueue, longint beat0, int destination);
    longint due;
    due = beat0 + link_delay;
    if (timed) due += BEATS - 1 + OFFER_DELAY;
    flight_due.push_back(due);
    flight_queue.push_back((dqueue < NAMED_QUEUES) ? dqueue : destination % LINKS);
    flight_named.push_back(dqueue < NAMED_QUEUES);
  endfunction

  // A pass-through neighbor forwards each cell as it arrives and always reports zero. QUEUE_CAP
  // binds only the cells sent toward a queue, while BUF_SIZE binds every cell. Like a Sandbar-FE,
  // the neighbor holds at most 15 cells in one queue, which is all a report can show, so a cell
  // that finds its queue full joins the next one with room, as a route entry reaching every link
  // would place it, and no longer counts as sent toward its queue.
  function void arrive(int queue, bit toward, longint now);
    received++;
    if (pass_through) return;
    if (checked && toward && named[queue] >= queue_cap) begin
      errors++;
      $display("ERROR cycle %0d: neighbor of tx %0d holds %0d cells sent toward queue %0d, above QUEUE_CAP %0d",
               now, link, named[queue] + 1, queue, queue_cap);
    end
    for (int step = 0; step < LINKS && occupancy[queue] >= LOCAL_QUEUE_CAP; step++) begin
      queue  = (queue + 1) % LINKS;
      toward = 0;
    end
    occupancy[queue]++;
    if (toward) named[queue]++;
    total++;
    arrivals.push_back(queue);
    arrival_named.push_back(toward);
    joined.push_back(now);
    if (occupancy[queue] > peak_queue) peak_queue = occupancy[queue];
    if (total > peak_total) peak_total = total;
    if (!checked) return;
    if (total > buf_size) begin
      errors++;
      $display("ERROR cycle %0d: neighbor of tx %0d holds %0d cells, above BUF_SIZE %0d",
               now, link, total, buf_size);
    end
  endfunction

  // Timed mode follows a Sandbar-FE whose cell time starts phase_shift cycles after this block's:
  // the head is requested at the first step at least two cycles after its selection, one cell is
  // granted per cell time, and it leaves its queue at phase 9. The queue lengths are kept at its
  // phase 0 for the report that leaves then.
  function void clock(longint now, int phase);
    int own_phase;
    own_phase = (phase < 0) ? -1 : (phase - phase_shift + CELL_CYCLES) % CELL_CYCLES;
    while (flight_due.size() > 0 && flight_due[0] <= now) begin
      arrive(flight_queue[0], flight_named[0], now);
      void'(flight_due.pop_front());
      void'(flight_queue.pop_front());
      void'(flight_named.pop_front());
    end
    if (!timed) return;
    if (leave_at == now) begin
      leave_at = -1;
      foreach (arrivals[k])
        if (!blocked[arrivals[k]]) begin
          take(k);
          break;
        end
    end
    if (own_phase == REQUEST_PHASE && leave_at < 0)
      foreach (arrivals[k])
        if (!blocked[arrivals[k]]) begin
          if (joined[k] + REQUEST_AFTER_SELECT <= now) leave_at = now + LEAVE_PHASE - REQUEST_PHASE;
          break;
        end
    if (own_phase == 0) begin
      snapshots[now] = snapshot();
      if (snapshots.exists(now - 8 * CELL_CYCLES)) snapshots.delete(now - 8 * CELL_CYCLES);
    end
  endfunction

  // forward the oldest cell
  function void tick();
    if (drain_every <= 0 || timed) return;
    drain_count++;
    if (drain_count < drain_every) return;
    drain_count = 0;
    foreach (arrivals[k])
      if (!blocked[arrivals[k]]) begin
        take(k);
        break;
      end
  endfunction

  function bit [47:0] snapshot();
    bit [47:0] report;
    for (int queue = 0; queue < LINKS; queue++)
      report[4*queue +: 4] = (occupancy[queue] > 15) ? 4'd15 : 4'(occupancy[queue]);
    return report;
  endfunction

  // In timed mode a report whose beat 0 reaches the rx pins in cycle beat0 left the neighbor
  // link_delay cycles earlier, with the lengths kept then. At delay 0 the lengths of the cycle
  // before are taken, so a cell joining in that cycle is not counted.
  function bit [47:0] report_at(longint beat0);
    if (timed && snapshots.exists(beat0 - link_delay)) return snapshots[beat0 - link_delay];
    return snapshot();
  endfunction
endclass

// ============================================================================
// One cell or beat pattern on an rx link
// ============================================================================

typedef struct {
  longint      start_at;
  bit [31:0]   words[BEATS];
  int          length;
  bit          restart;
  bit          stray;
  bit          data;
  bit          fill_report;
} rx_job_t;

// ============================================================================
// Upstream element in front of one rx link
// ============================================================================

class tb_source;
  static int unsigned next_tag;

  int          link;
  rx_job_t     jobs[$];
  rx_job_t     current;
  bit          active;
  int          beat;
  bit          full_load;
  int          load_percent;
  int          cut_percent;
  int          slot_phase;
  int          report_every;
  int          slots_since_report;
  int          destinations[$];
  int          first_destination;
  tb_neighbor  neighbor;
  longint      job_start;
  longint      last_start;
  int          late_starts;
  bit          hold;

  function new(int link_index, tb_neighbor peer);
    link               = link_index;
    neighbor           = peer;
    active             = 0;
    beat               = 0;
    full_load          = 0;
    load_percent       = 100;
    cut_percent        = 0;
    slot_phase         = link_index;
    report_every       = REPORT_PERIOD;
    slots_since_report = 0;
    first_destination  = -1;
    last_start         = -100;
    late_starts        = 0;
    hold               = 0;
  endfunction

  static function int unsigned new_tag();
    next_tag++;
    return next_tag;
  endfunction

  static function rx_job_t data_job(int destination, longint start_at);
    rx_job_t job;
    job.start_at    = start_at;
    job.length      = BEATS;
    job.restart     = 0;
    job.stray       = 0;
    job.data        = 1;
    job.fill_report = 0;
    for (int beat = 0; beat < BEATS; beat++) job.words[beat] = $urandom();
    job.words[0][DATA_BIT]         = 1'b1;
    job.words[0][REPORT_VALID_BIT] = 1'b0;
    job.words[0][DEST_BITS-1:0]    = DEST_BITS'(destination);
    job.words[3]                   = new_tag();
    return job;
  endfunction

  static function rx_job_t idle_job(longint start_at);
    rx_job_t job;
    job.start_at    = start_at;
    job.length      = BEATS;
    job.restart     = 0;
    job.stray       = 0;
    job.data        = 0;
    job.fill_report = 1;
    for (int beat = 0; beat < BEATS; beat++) job.words[beat] = $urandom();
    job.words[0][DATA_BIT]         = 1'b0;
    job.words[0][REPORT_VALID_BIT] = 1'b1;
    return job;
  endfunction

  static function rx_job_t stray_job(longint start_at, int beats);
    rx_job_t job;
    job = idle_job(start_at);
    job.stray       = 1;
    job.fill_report = 0;
    job.length      = beats;
    return job;
  endfunction

  function void push(rx_job_t job);
    jobs.push_back(job);
  endfunction

  function void stop();
    full_load = 0;
    jobs.delete();
    active = 0;
  endfunction

  function bit carries_data();
    if (active && current.data) return 1;
    foreach (jobs[k]) if (jobs[k].data) return 1;
    return 0;
  endfunction

  function void begin_job(rx_job_t job, longint now);
    current   = job;
    active    = 1;
    beat      = 0;
    job_start = now;
    if (!job.stray) last_start = now;
  endfunction

  function void emit(output bit [31:0] data, output bit start, output bit valid);
    if (beat == 0 && current.fill_report) begin
      bit [47:0] report;
      report = neighbor.report_at(job_start);
      current.words[1]       = report[31:0];
      current.words[2][15:0] = report[47:32];
    end
    data  = current.words[beat];
    valid = 1;
    start = (beat == 0) && !current.stray;
    beat++;
  endfunction

  function void mark_report(ref rx_job_t job);
    slots_since_report++;
    if (report_every > 0 && slots_since_report >= report_every) begin
      slots_since_report = 0;
      job.fill_report = 1;
      job.words[0][REPORT_VALID_BIT] = 1'b1;
    end
  endfunction

  // Pins for one cycle, with phase -1 before the first cell time
  function void step(longint now, int phase, output bit [31:0] data, output bit start, output bit valid);
    rx_job_t job;
    data  = $urandom();
    start = 0;
    valid = 0;

    if (active && beat >= current.length) begin
      active = 0;
      // A cut cell ends with valid low unless the next job starts inside it.
      if (current.restart && jobs.size() > 0) begin
        begin_job(jobs.pop_front(), now);
        emit(data, start, valid);
        return;
      end
      if (current.length < BEATS && !current.stray) return;
    end
    if (active) begin
      emit(data, start, valid);
      return;
    end

    if (now < last_start + BEATS) return;

    if (jobs.size() > 0 && jobs[0].start_at >= 0) begin
      if (jobs[0].start_at > now) return;
      // A directed cell that starts late breaks the timing it was built for.
      if (jobs[0].start_at < now) begin
        late_starts++;
        $display("ERROR cycle %0d: rx %0d directed cell due in cycle %0d starts late", now, link, jobs[0].start_at);
      end
      begin_job(jobs.pop_front(), now);
      emit(data, start, valid);
      return;
    end

    if (phase != slot_phase || hold) return;

    if (jobs.size() > 0) begin
      job = jobs.pop_front();
      if (job.data) mark_report(job);
      begin_job(job, now);
      emit(data, start, valid);
      return;
    end

    if (full_load && destinations.size() > 0 && $urandom_range(99) < load_percent) begin
      int destination;
      destination = destinations[$urandom_range(destinations.size() - 1)];
      if (first_destination >= 0) begin
        destination = first_destination;
        first_destination = -1;
      end
      job = data_job(destination, now);
      mark_report(job);
      // A one-beat cell ahead of some cells gives start beats in two cycles running.
      if ($urandom_range(99) < cut_percent) begin
        rx_job_t cut;
        cut = data_job(destination, now);
        cut.length  = 1;
        cut.restart = 1;
        jobs.push_front(job);
        begin_job(cut, now);
      end else begin
        begin_job(job, now);
      end
      emit(data, start, valid);
      return;
    end

    slots_since_report++;
    if (report_every > 0 && slots_since_report >= report_every) begin
      slots_since_report = 0;
      begin_job(idle_job(now), now);
      emit(data, start, valid);
    end
  endfunction
endclass
