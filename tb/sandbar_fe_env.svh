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
  int        occupancy[LINKS];
  int        total;
  int        arrivals[$];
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
    for (int queue = 0; queue < LINKS; queue++) begin
      occupancy[queue] = 0;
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
      occupancy[queue]++;
      total++;
    end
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
        arrivals.delete(k);
        occupancy[queue]--;
        total--;
        cells--;
      end
  endfunction

  // A pass-through neighbor forwards each cell as it arrives and always reports zero.
  function void arrive(int queue, longint now);
    received++;
    if (pass_through || queue >= NAMED_QUEUES) return;
    occupancy[queue]++;
    total++;
    arrivals.push_back(queue);
    if (occupancy[queue] > peak_queue) peak_queue = occupancy[queue];
    if (total > peak_total) peak_total = total;
    if (!checked) return;
    if (occupancy[queue] > queue_cap) begin
      errors++;
      $display("ERROR cycle %0d: neighbor of tx %0d holds %0d cells in queue %0d, above QUEUE_CAP %0d",
               now, link, occupancy[queue], queue, queue_cap);
    end
    if (total > buf_size) begin
      errors++;
      $display("ERROR cycle %0d: neighbor of tx %0d holds %0d cells, above BUF_SIZE %0d",
               now, link, total, buf_size);
    end
  endfunction

  // forward the oldest cell
  function void tick();
    if (drain_every <= 0) return;
    drain_count++;
    if (drain_count < drain_every) return;
    drain_count = 0;
    foreach (arrivals[k])
      if (!blocked[arrivals[k]]) begin
        occupancy[arrivals[k]]--;
        total--;
        arrivals.delete(k);
        break;
      end
  endfunction

  function bit [47:0] snapshot();
    bit [47:0] report;
    for (int queue = 0; queue < LINKS; queue++)
      report[4*queue +: 4] = (occupancy[queue] > 15) ? 4'd15 : 4'(occupancy[queue]);
    return report;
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
    current = job;
    active  = 1;
    beat    = 0;
    if (!job.stray) last_start = now;
  endfunction

  function void emit(output bit [31:0] data, output bit start, output bit valid);
    if (beat == 0 && current.fill_report) begin
      bit [47:0] report;
      report = neighbor.snapshot();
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
