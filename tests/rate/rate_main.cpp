// Main loop of the full-rate testbench: clocks, sensors, SDRAM, USB host and the bench sequence.
#include "Vtb_rate.h"
#include "verilated.h"
#include "verilated_save.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <string>
#include <unistd.h>
#include <vector>

using Time = uint64_t;  // ps

// SETTINGS
static constexpr int VIEWS = 3;
static constexpr int MAX_FRAMES = 128;
static constexpr int MAX_HEIGHT = 480;
static constexpr int LINE = 800;
static constexpr int ACTIVE = 640;
static constexpr int FV_LEAD = 16;
static constexpr int FV_TAIL = 16;
static constexpr double PCLK_HALF_PS = 1.0e12 / 25.2e6 / 2.0;
static constexpr double DRIFT_PERIOD_PS = 100.0e9;
static constexpr Time USB_HALF_PS = 5000;
static constexpr Time COMMAND_TRACE_PS = 4500;  // clock, command and write data traces
static constexpr Time READ_TRACE_PS = 1500;
static constexpr Time RESET_RELEASE_PS = 1000000;
static constexpr Time READY_POLL_PS = 10000000;
static constexpr Time READY_LIMIT_PS = 2000000000;
static constexpr Time TRIGGER_PULSE_PS = 1000000;
static constexpr Time FINAL_WAIT_PS = 50000000;
static constexpr int COLLECT_CLOCKS = 100000;
static constexpr int HOST_SEED = 5;
static constexpr unsigned STALL_MEAN = 16;  // mean clocks of each TXE_N stretch

// Sensor clock centre and drift, in ppm; each clock starts at centre - drift.
static constexpr double SENSOR_PPM[VIEWS] = {50.0, -50.0, 0.0};
static constexpr double SENSOR_DRIFT[VIEWS] = {50.0, -50.0, -100.0};
static constexpr uint32_t SENSOR_SEED[VIEWS] = {11, 12, 13};

// PLAN CODES
enum { PLAN_HEIGHT = 1, PLAN_FRAMES, PLAN_WIDTH, PLAN_VIEW, PLAN_WRITE, PLAN_STALL, PLAN_DEADLINE };

// REGISTER ADDRESSES
enum : uint16_t {
  ID = 0x0000, VERSION = 0x0004, CONTROL = 0x0008, STATUS = 0x0014, STICKY = 0x0018, FRAME_NUMBER = 0x001C,
  INVALID_PIXELS = 0x0020, DEGRADED = 0x0024, DROPPED_ROWS = 0x0028, DROPPED_FRAMES = 0x002C, TORN_FRAMES = 0x0030
};
static const uint16_t COUNTERS[9] = {FRAME_NUMBER, INVALID_PIXELS, DEGRADED, DROPPED_ROWS, TORN_FRAMES,
                                     DROPPED_FRAMES, STICKY, STATUS, CONTROL};

// SDRAM TIMING (ns)
static constexpr double T_RCD = 15.0, T_RP = 15.0, T_RC = 60.0, T_RAS = 42.0, T_RAS_MAX = 100000.0;
static constexpr double T_RFC = 60.0, T_REFI = 7812.5, T_POWERUP = 200000.0, SLACK = 0.001;
static constexpr int REFRESH_SLACK = 8, INIT_REFRESHES = 2, T_WR_CLOCKS = 2, T_MRD_CLOCKS = 2, CAS_LATENCY = 3;
static constexpr Time T_AC_PS = 5400, T_OH_PS = 2500;

// EVENTS
// Every pending action is a plain record, so the queue can be saved with the model.
enum EventKind : uint32_t {
  SENSOR_TRIGGER, MEMORY_EDGE, BOARD_DRIVE, BOARD_DATA, PLL_LOCK, RESET_RELEASE, WAKE, STALL_END, READY_LIMIT
};

struct Event {
  Time     time;
  uint64_t order;
  uint32_t kind;
  uint32_t view;
  uint64_t a, b;
};

struct Later {
  bool operator()(const Event& x, const Event& y) const {
    return x.time != y.time ? x.time > y.time : x.order > y.order;
  }
};

// REGISTER ACCESSES
// A job performs its accesses one after another, like a task of the old
// testbench, and several jobs may wait on the host at the same time.
enum JobKind : uint32_t { JOB_MAIN, JOB_COUNTERS, JOB_FINAL, JOB_STOP };

struct Job {
  uint32_t kind;
  uint32_t count;
  uint32_t index;
  uint32_t waited;
  uint8_t  tag;
  uint8_t  worst;
  uint8_t  operation[9];
  uint16_t address[9];
  uint32_t data[9];
  uint32_t value[9];
  uint8_t  status[9];
};

struct Command {
  uint8_t  tag;
  uint16_t address;
  uint8_t  answered;
  uint8_t  status;
  uint32_t data;
};

// Main sequence steps
enum Step : uint32_t {
  RESETTING, POLL_WAIT, POLL_READ, READ_ID, READ_VERSION, WRITES, START, WAIT_TRIGGERS, WAIT_LAST,
  FINAL_WAIT, FINAL_READ, DONE
};

struct Sensor {
  Time     next;
  uint32_t pclk, fv, lv, data;
  uint32_t trigger, trigger_now, trigger_before;
  uint32_t phase, count, pixel, height;
  uint32_t random_state;
  uint32_t frames_sent;
};

enum SensorPhase : uint32_t { S_IDLE, S_LEAD, S_ACTIVE, S_TAIL };

struct HostOutputs {
  uint32_t driving, drive_word, rxf_n, txe_n;
};

struct Clock {
  Time     next;
  Time     half;
  uint32_t value;
};

// All bench state that a saved run must carry, as plain values and vectors.
struct State {
  Time     now = 0;
  uint64_t order = 0;
  std::vector<Event> events;

  Clock core{}, sdram{}, capture{}, usb{};
  Sensor sensor[VIEWS]{};
  uint32_t reset_n = 0, pll_lock = 0;

  // sdram model
  uint32_t phase = 0, init_refreshes = 0;
  int64_t  cycle = 0;
  double   ready_time = 0.0, last_refresh = -1.0e9;
  int64_t  refreshes_since_ready = 0, mode_cycle = -1000;
  uint32_t bank_open[4]{}, bank_row[4]{};
  double   last_active[4] = {-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  double   last_precharge[4] = {-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  int64_t  last_write_cycle[4] = {-1000, -1000, -1000, -1000};
  uint32_t reading = 0, writing = 0, burst_bank = 0, burst_column = 0;
  uint32_t pipe_valid[CAS_LATENCY]{}, pipe_data[CAS_LATENCY]{};
  int64_t  commands_issued = 0, words_written = 0, words_read = 0;
  uint32_t board_drive = 0, board_dq = 0;

  // usb host
  uint64_t random = 0;
  uint32_t driving = 0, drive_word = 0, rxf_n = 1, txe_var = 1, forced = 0;
  int64_t  host_errors = 0, words_in = 0, words_out = 0, clocks = 0, clocks_ready = 0;
  int64_t  ready_stretches = 0, words_refused = 0;
  uint32_t stretch = 0, txe_n_before = 1, high_clocks = 2;
  uint32_t expected_words = 0, skipping = 0;
  uint8_t  next_tag = 0;
  std::vector<uint32_t> assembling;
  std::deque<uint32_t> out_queue;
  std::deque<Command> commands;

  // bench
  uint32_t step = RESETTING, generation = 0, run_frames = 0, frames_run = 0;
  std::vector<Job> jobs;
  uint32_t writes_posted = 0, write_waited = 0;
  std::deque<uint8_t> write_tags;
  int32_t  errors = 0, rows = 0, trailers = 0, triggers = 0, progress = 0, last_trailer = 0;
  int32_t  trigger_count[VIEWS]{};
  Time     trigger_rise = 0;
  uint32_t trigger_seen = 0;
  int32_t  reference_frame = -1, reference_row = 0, reference_column = 0;
  uint32_t reference_fv = 0, frame_state_seen = 0;
  uint64_t out_offset = 0;
};

// TESTBENCH
class Bench {
 public:
  Bench(VerilatedContext* context, Vtb_rate* top) : context_(context), top_(top) {}

  void start(const char* restore_path);
  void run(uint64_t save_trigger, const char* save_path);
  int  errors() const { return state_.errors; }

 private:
  VerilatedContext* context_;
  Vtb_rate*         top_;
  State             state_;
  FILE*             out_ = nullptr;
  bool              finished_ = false;
  bool              dirty_ = false;

  // plan, read again on a restore
  int     height_ = 480, frames_ = 1, trigger_width_ = 75, stall_frame_ = -1;
  Time    deadline_ps_ = 0, stall_ps_ = 0;
  Time    delay_ps_[MAX_FRAMES][VIEWS]{};
  std::vector<std::pair<uint16_t, uint32_t>> writes_;
  std::vector<uint8_t> pixels_[VIEWS];
  std::vector<uint32_t> memory_;

  // HELPERS
  uint64_t ns() const { return state_.now / 1000; }
  void schedule(Time time, uint32_t kind, uint32_t view = 0, uint64_t a = 0, uint64_t b = 0) {
    state_.events.push_back(Event{time, state_.order++, kind, view, a, b});
    std::push_heap(state_.events.begin(), state_.events.end(), Later());
  }
  void settle() {
    if (dirty_) {
      top_->eval();
      dirty_ = false;
    }
  }
  void log(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    va_list args;
    va_start(args, format);
    vfprintf(out_, format, args);
    va_end(args);
  }
  void fail(const std::string& text) {
    printf("[%lu ns] tb_rate: FAIL %s\n", (unsigned long)ns(), text.c_str());
    log("E %lu %s\n", (unsigned long)ns(), text.c_str());
    state_.errors++;
  }
  void host_error(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    char text[256];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    printf("%lu host: %s\n", (unsigned long)state_.now, text);
    state_.host_errors++;
  }
  [[noreturn]] void violation(const char* what) {
    fprintf(stderr, "%%Fatal: sdram_model: %s at %.1f ns (cycle %ld)\n", what, state_.now / 1000.0,
            (long)state_.cycle);
    if (out_) fflush(out_);
    exit(1);
  }
  void require(bool condition, const char* what) {
    if (!condition) violation(what);
  }
  uint32_t urandom_range(uint32_t max) {
    uint64_t x = state_.random;
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    state_.random = x;
    return uint32_t((x * 0x2545F4914F6CDD1DULL) >> 32) % (max + 1);
  }

  void read_plan();
  void read_pixels();
  void save(const char* path);
  void restore(const char* path);
  template <class Stream> void serial(Stream& io);

  // clocks and models
  void step();
  Time next_time() const;
  void event(const Event& e);
  void sensor_rise(int view);
  void sensor_fall(int view);
  void sensor_pixel(Sensor& s);
  double half_period(int view) const;
  void memory_edge(uint32_t command, uint32_t dq);
  uint32_t fetch(uint32_t bank, uint32_t row, uint32_t column) const {
    return memory_[(bank << 22) | (row << 9) | column];
  }
  void store(uint32_t bank, uint32_t row, uint32_t column, uint32_t dqm, uint32_t dq);
  void host_edge(HostOutputs& next);
  void take_word(uint32_t word);
  void take_response(const std::vector<uint32_t>& response);
  void take_record(const std::vector<uint32_t>& record);
  uint8_t post(uint8_t operation, uint16_t address, uint32_t data);
  bool collect(uint8_t tag, uint8_t& status, uint32_t& data);

  // bench sequence
  void core_probes();
  void sdram_probes();
  void outputs_changed();
  void trigger_rise();
  void trigger_fall();
  void log_traffic(int index);
  uint32_t start_job(uint32_t kind, int count, const uint8_t* operation, const uint16_t* address,
                     const uint32_t* data);
  void read_job(uint16_t address);
  void write_job(uint32_t kind, uint16_t address, uint32_t data);
  void counters_job(uint32_t kind);
  void poll_jobs();
  void job_done(Job& job);
  void wake(Time delay, uint32_t step) {
    state_.step = step;
    schedule(state_.now + delay, WAKE, 0, ++state_.generation);
  }
  void woken();
  void main_done(const Job& job);
  void pump_writes();
  void check_triggers();
  void last_trailer();
  void give_up(uint8_t tag);
  void finish();
};

// PLAN AND PIXELS
void Bench::read_plan() {
  FILE* file = fopen("plan.txt", "r");
  if (!file) {
    fprintf(stderr, "%%Fatal: tb_rate: plan.txt missing\n");
    exit(1);
  }
  long long code, field[3];
  writes_.clear();
  while (fscanf(file, "%lld %lld %lld %lld", &code, &field[0], &field[1], &field[2]) == 4) {
    switch (code) {
      case PLAN_HEIGHT: height_ = int(field[0]); break;
      case PLAN_FRAMES:
        frames_ = int(field[0]);
        if (frames_ > MAX_FRAMES) {
          fprintf(stderr, "%%Fatal: tb_rate: %d frames, at most %d\n", frames_, MAX_FRAMES);
          exit(1);
        }
        break;
      case PLAN_WIDTH: trigger_width_ = int(field[0]); break;
      case PLAN_VIEW: delay_ps_[field[0]][field[1]] = Time(field[2]); break;
      case PLAN_WRITE: writes_.emplace_back(uint16_t(field[0]), uint32_t(field[1])); break;
      case PLAN_STALL:
        stall_frame_ = int(field[0]);
        stall_ps_ = Time(field[1]);
        break;
      case PLAN_DEADLINE: deadline_ps_ = Time(field[0]); break;
      default: fprintf(stderr, "%%Fatal: tb_rate: plan code %lld\n", code); exit(1);
    }
  }
  fclose(file);
}

void Bench::read_pixels() {
  for (int v = 0; v < VIEWS; v++) {
    char name[16];
    snprintf(name, sizeof name, "raw%d.hex", v);
    pixels_[v].assign(MAX_HEIGHT * ACTIVE, 0);
    FILE* file = fopen(name, "r");
    if (!file) {
      fprintf(stderr, "%%Fatal: tb_rate: %s missing\n", name);
      exit(1);
    }
    unsigned value;
    size_t count = 0;
    while (count < pixels_[v].size() && fscanf(file, "%x", &value) == 1) pixels_[v][count++] = uint8_t(value);
    fclose(file);
  }
}

// SAVE AND RESTORE
// The model's own state goes first, then the bench state and the SDRAM
// contents. bench.out is cut back to its length at the save.
struct Writer {
  VerilatedSave& stream;
  template <class T> void pod(T& value) { stream.write(&value, sizeof value); }
  template <class T> void vector(std::vector<T>& value) {
    uint64_t size = value.size();
    pod(size);
    if (size) stream.write(value.data(), size * sizeof(T));
  }
  template <class T> void deque(std::deque<T>& value) {
    std::vector<T> copy(value.begin(), value.end());
    vector(copy);
  }
};

struct Reader {
  VerilatedRestore& stream;
  template <class T> void pod(T& value) { stream.read(&value, sizeof value); }
  template <class T> void vector(std::vector<T>& value) {
    uint64_t size;
    pod(size);
    value.resize(size);
    if (size) stream.read(value.data(), size * sizeof(T));
  }
  template <class T> void deque(std::deque<T>& value) {
    std::vector<T> copy;
    vector(copy);
    value.assign(copy.begin(), copy.end());
  }
};

template <class Stream> void Bench::serial(Stream& io) {
  State& s = state_;
  io.pod(s.now); io.pod(s.order); io.vector(s.events);
  io.pod(s.core); io.pod(s.sdram); io.pod(s.capture); io.pod(s.usb);
  io.pod(s.sensor); io.pod(s.reset_n); io.pod(s.pll_lock);
  io.pod(s.phase); io.pod(s.init_refreshes); io.pod(s.cycle); io.pod(s.ready_time); io.pod(s.last_refresh);
  io.pod(s.refreshes_since_ready); io.pod(s.mode_cycle); io.pod(s.bank_open); io.pod(s.bank_row);
  io.pod(s.last_active); io.pod(s.last_precharge); io.pod(s.last_write_cycle);
  io.pod(s.reading); io.pod(s.writing); io.pod(s.burst_bank); io.pod(s.burst_column);
  io.pod(s.pipe_valid); io.pod(s.pipe_data); io.pod(s.commands_issued); io.pod(s.words_written);
  io.pod(s.words_read); io.pod(s.board_drive); io.pod(s.board_dq);
  io.pod(s.random); io.pod(s.driving); io.pod(s.drive_word); io.pod(s.rxf_n); io.pod(s.txe_var); io.pod(s.forced);
  io.pod(s.host_errors); io.pod(s.words_in); io.pod(s.words_out); io.pod(s.clocks); io.pod(s.clocks_ready);
  io.pod(s.ready_stretches); io.pod(s.words_refused); io.pod(s.stretch); io.pod(s.txe_n_before);
  io.pod(s.high_clocks); io.pod(s.expected_words); io.pod(s.skipping); io.pod(s.next_tag);
  io.vector(s.assembling); io.deque(s.out_queue); io.deque(s.commands);
  io.pod(s.step); io.pod(s.generation); io.pod(s.run_frames); io.pod(s.frames_run);
  io.vector(s.jobs); io.pod(s.writes_posted); io.pod(s.write_waited); io.deque(s.write_tags);
  io.pod(s.errors); io.pod(s.rows); io.pod(s.trailers); io.pod(s.triggers); io.pod(s.progress);
  io.pod(s.last_trailer); io.pod(s.trigger_count); io.pod(s.trigger_rise); io.pod(s.trigger_seen);
  io.pod(s.reference_frame); io.pod(s.reference_row); io.pod(s.reference_column); io.pod(s.reference_fv);
  io.pod(s.frame_state_seen); io.pod(s.out_offset); io.pod(dirty_);
  io.vector(memory_);
}

void Bench::save(const char* path) {
  fflush(out_);
  state_.out_offset = uint64_t(ftell(out_));
  VerilatedSave stream;
  stream.open(path);
  stream << *top_;
  Writer writer{stream};
  serial(writer);
  stream.close();
  printf("[%lu ns] tb_rate: state saved to %s\n", (unsigned long)ns(), path);
}

void Bench::restore(const char* path) {
  VerilatedRestore stream;
  stream.open(path);
  if (!stream.isOpen()) {
    fprintf(stderr, "%%Fatal: tb_rate: cannot open %s\n", path);
    exit(1);
  }
  stream >> *top_;
  Reader reader{stream};
  serial(reader);
  stream.close();
  if (truncate("bench.out", off_t(state_.out_offset)) != 0) {
    fprintf(stderr, "%%Fatal: tb_rate: bench.out cannot be cut back\n");
    exit(1);
  }
  out_ = fopen("bench.out", "a");
  context_->time(state_.now);
  printf("[%lu ns] tb_rate: state restored from %s\n", (unsigned long)ns(), path);
}

// START
void Bench::start(const char* restore_path) {
  read_plan();
  read_pixels();
  if (restore_path) {
    restore(restore_path);
    return;
  }

  out_ = fopen("bench.out", "w");
  State& s = state_;
  int seed = HOST_SEED;
  const char* plusarg = context_->commandArgsPlusMatch("seed=");
  if (plusarg[0]) seed = atoi(plusarg + 6);
  s.random = 0x9E3779B97F4A7C15ULL ^ uint64_t(seed);
  if (!s.random) s.random = 1;

  // Never-written words read back as a pattern no record header can match.
  memory_.resize(size_t(1) << 24);
  for (uint32_t key = 0; key < memory_.size(); key++) memory_[key] = 0xEE000000u | key;

  top_->eval();
  s.core.half = top_->pll_timing[1];
  s.core.next = top_->pll_timing[0] + s.core.half;
  s.sdram.half = top_->pll_timing[3];
  s.sdram.next = top_->pll_timing[2] + s.sdram.half;
  s.capture.half = top_->pll_timing[5];
  s.capture.next = top_->pll_timing[4] + s.capture.half;
  s.usb.half = USB_HALF_PS;
  s.usb.next = USB_HALF_PS;
  for (int v = 0; v < VIEWS; v++) {
    s.sensor[v].random_state = SENSOR_SEED[v];
    s.sensor[v].next = Time(llround(half_period(v)));
  }
  s.txe_var = 1;
  s.rxf_n = 1;
  top_->usb_txe_n = 1;
  top_->usb_rxf_n = 1;
  dirty_ = true;

  // PLL lock 2 us after power-up, board reset released after 1 us
  schedule(2000000, PLL_LOCK);
  schedule(RESET_RELEASE_PS, RESET_RELEASE);
}

// CLOCK EDGES AND EVENTS
Time Bench::next_time() const {
  const State& s = state_;
  Time t = std::min({s.core.next, s.sdram.next, s.capture.next, s.usb.next});
  for (int v = 0; v < VIEWS; v++) t = std::min(t, s.sensor[v].next);
  if (!s.events.empty()) t = std::min(t, s.events.front().time);
  return t;
}

double Bench::half_period(int view) const {
  double phase = double(state_.now) / DRIFT_PERIOD_PS;
  phase -= std::floor(phase);
  double ppm = SENSOR_PPM[view] + SENSOR_DRIFT[view] * (phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase);
  return PCLK_HALF_PS / (1.0 + ppm * 1.0e-6);
}

// One step handles every event and edge at the next time. Models read the
// pins before the edge and drive theirs after it, as nonblocking assignments
// would, and only rising edges (and the falling edge of the capture clock,
// whose inverted flip-flops drive the SDRAM data) need an evaluation at once;
// other input changes are taken up by the next evaluation.
void Bench::step() {
  State& s = state_;
  Time t = next_time();
  s.now = t;
  context_->time(t);

  while (!s.events.empty() && s.events.front().time == t) {
    std::pop_heap(s.events.begin(), s.events.end(), Later());
    Event e = s.events.back();
    s.events.pop_back();
    event(e);
    if (finished_) return;
  }

  bool core_rise = s.core.next == t && !s.core.value;
  bool sdram_edge = s.sdram.next == t;
  bool sdram_rise = sdram_edge && !s.sdram.value;
  bool capture_edge = s.capture.next == t;
  bool usb_edge = s.usb.next == t;
  bool usb_rise = usb_edge && !s.usb.value;
  bool sensor_edge[VIEWS];
  bool evaluate = capture_edge;
  for (int v = 0; v < VIEWS; v++) sensor_edge[v] = s.sensor[v].next == t;

  if (core_rise || sdram_edge || usb_rise) settle();

  // before the edges
  if (core_rise) core_probes();
  if (sdram_rise) sdram_probes();
  if (sdram_edge && s.sdram.value) {
    // The forwarded SDRAM clock is inverted and reaches the memory over its trace.
    uint32_t command = (top_->sdram_cke << 23) | (top_->sdram_cs_n << 22) | (top_->sdram_ras_n << 21) |
                       (top_->sdram_cas_n << 20) | (top_->sdram_we_n << 19) | (top_->sdram_ba << 17) |
                       (top_->sdram_a << 4) | top_->sdram_dqm;
    schedule(t + COMMAND_TRACE_PS, MEMORY_EDGE, 0, command, top_->sdram_dq_seen);
  }
  for (int v = 0; v < VIEWS; v++)
    if (sensor_edge[v]) {
      if (s.sensor[v].pclk) {
        sensor_fall(v);
      } else {
        sensor_rise(v);
        evaluate = true;
      }
    }

  // host model on the sampled pins, its outputs applied after the edge
  HostOutputs host{};
  if (usb_rise) host_edge(host);

  // edges
  if (s.core.next == t) {
    s.core.value ^= 1;
    s.core.next += s.core.half;
    top_->pll_core = s.core.value;
    evaluate |= s.core.value;
    dirty_ = true;
  }
  if (sdram_edge) {
    s.sdram.value ^= 1;
    s.sdram.next += s.sdram.half;
    top_->pll_sdram = s.sdram.value;
    evaluate |= s.sdram.value;
    dirty_ = true;
  }
  if (capture_edge) {
    s.capture.value ^= 1;
    s.capture.next += s.capture.half;
    top_->pll_capture = s.capture.value;
  }
  if (usb_edge) {
    s.usb.value ^= 1;
    s.usb.next += s.usb.half;
    top_->usb_clk = s.usb.value;
    evaluate |= s.usb.value;
    dirty_ = true;
  }
  for (int v = 0; v < VIEWS; v++)
    if (sensor_edge[v]) {
      Sensor& sensor = s.sensor[v];
      top_->pclk = (top_->pclk & ~(1u << v)) | (sensor.pclk << v);
      top_->fv = (top_->fv & ~(1u << v)) | (sensor.fv << v);
      top_->lv = (top_->lv & ~(1u << v)) | (sensor.lv << v);
      if (v == 0) top_->pixel0 = sensor.data;
      if (v == 1) top_->pixel1 = sensor.data;
      if (v == 2) top_->pixel2 = sensor.data;
      sensor.next = t + Time(llround(half_period(v)));
      dirty_ = true;
    }

  if (evaluate) {
    top_->eval();
    dirty_ = false;
  }

  if (usb_rise) {
    s.driving = host.driving;
    s.drive_word = host.drive_word;
    s.rxf_n = host.rxf_n;
    if (!s.forced) s.txe_var = host.txe_n;
    top_->host_drive = s.driving;
    top_->host_word = s.drive_word;
    top_->usb_rxf_n = s.rxf_n;
    top_->usb_txe_n = s.forced ? 1 : s.txe_var;
    dirty_ = true;
  }

  if (evaluate) outputs_changed();
  if (usb_rise) {
    poll_jobs();
    if (s.step == WRITES) pump_writes();
  }
}

void Bench::event(const Event& e) {
  State& s = state_;
  switch (e.kind) {
    case SENSOR_TRIGGER: s.sensor[e.view].trigger = uint32_t(e.a); break;
    case MEMORY_EDGE: memory_edge(uint32_t(e.a), uint32_t(e.b)); break;
    case BOARD_DRIVE:
      s.board_drive = uint32_t(e.a);
      if (e.a) s.board_dq = uint32_t(e.b);
      top_->board_drive = s.board_drive;
      top_->board_dq = s.board_dq;
      dirty_ = true;
      break;
    case BOARD_DATA:
      s.board_dq = uint32_t(e.b);
      top_->board_dq = s.board_dq;
      dirty_ = true;
      break;
    case PLL_LOCK:
      s.pll_lock = 1;
      top_->pll_lock = 1;
      dirty_ = true;
      break;
    case RESET_RELEASE:
      s.reset_n = 1;
      top_->reset_n = 1;
      dirty_ = true;
      schedule(s.now + READY_LIMIT_PS, READY_LIMIT);
      wake(READY_POLL_PS, POLL_WAIT);
      break;
    case WAKE:
      if (e.a == s.generation) {
        settle();
        woken();
      }
      break;
    case STALL_END:
      s.forced = 0;
      s.txe_var = 1;
      top_->usb_txe_n = 1;
      log("S %lu 0 %ld\n", (unsigned long)ns(), (long)s.words_in);
      break;
    case READY_LIMIT:
      if (s.step == POLL_WAIT || s.step == POLL_READ) {
        fail("PLL lock or SDRAM ready not seen within 2 ms");
        log("X timeout\n");
        finish();
      }
      break;
  }
}

// SENSORS
void Bench::sensor_pixel(Sensor& s) {
  int row = s.pixel / LINE, column = s.pixel % LINE;
  s.lv = column < ACTIVE;
  if (s.lv) {
    s.random_state = s.random_state * 1103515245u + 12345u;
    s.data = (uint32_t(pixels_[&s - state_.sensor][row * ACTIVE + column]) << 2) | ((s.random_state >> 16) & 3);
  } else {
    s.data = 0;
  }
}

void Bench::sensor_rise(int view) {
  Sensor& s = state_.sensor[view];
  s.pclk = 1;
  s.trigger_before = s.trigger_now;
  s.trigger_now = s.trigger;

  // last pixel of every reference row, at the edge that samples it
  if (view == 0) {
    State& b = state_;
    if (s.fv && !b.reference_fv) {
      b.reference_frame++;
      b.reference_row = 0;
      b.reference_column = 0;
    }
    b.reference_fv = s.fv;
    if (s.fv && s.lv && ++b.reference_column == ACTIVE) {
      log("P %lu %d %d\n", (unsigned long)ns(), b.reference_frame, b.reference_row);
      b.reference_row++;
      b.reference_column = 0;
    }
  }
}

// The outputs change at the falling edge, half a period before the sampling edge.
void Bench::sensor_fall(int view) {
  Sensor& s = state_.sensor[view];
  s.pclk = 0;
  switch (s.phase) {
    case S_IDLE:
      if (s.trigger_now && !s.trigger_before) {
        s.height = height_;
        s.fv = 1;
        s.phase = S_LEAD;
        s.count = 0;
      }
      break;
    case S_LEAD:
      if (++s.count == FV_LEAD) {
        s.phase = S_ACTIVE;
        s.pixel = 0;
        sensor_pixel(s);
      }
      break;
    case S_ACTIVE:
      if (++s.pixel == s.height * LINE) {
        s.lv = 0;
        s.phase = S_TAIL;
        s.count = 0;
      } else {
        sensor_pixel(s);
      }
      break;
    case S_TAIL:
      if (++s.count == FV_TAIL) {
        s.fv = 0;
        s.frames_sent++;
        s.phase = S_IDLE;
      }
      break;
  }
}

// SDRAM
void Bench::store(uint32_t bank, uint32_t row, uint32_t column, uint32_t dqm, uint32_t dq) {
  uint32_t& word = memory_[(bank << 22) | (row << 9) | column];
  for (int b = 0; b < 4; b++)
    if (!(dqm >> b & 1)) word = (word & ~(0xFFu << 8 * b)) | (dq & 0xFFu << 8 * b);
}

void Bench::memory_edge(uint32_t pins, uint32_t dq) {
  State& s = state_;
  double now = s.now / 1000.0;
  uint32_t cke = pins >> 23 & 1, cs_n = pins >> 22 & 1;
  uint32_t command = pins >> 19 & 0xF, ba = pins >> 17 & 3, a = pins >> 4 & 0x1FFF, dqm = pins & 0xF;
  bool active = cke && !cs_n && command != 0x7;
  s.cycle++;

  if (s.phase != 0 || now >= T_POWERUP) require(cke, "CKE low");

  // read and write bursts run until a command stops them on this edge
  if (active) {
    if (command == 0x6 || command == 0x5 || command == 0x4 || command == 0x3 || command == 0x1 || command == 0x0)
      s.reading = s.writing = 0;
    if (command == 0x2 && ((a >> 10 & 1) || ba == s.burst_bank)) s.reading = s.writing = 0;
  }

  if (s.writing) {
    if (dqm != 0xF) {
      store(s.burst_bank, s.bank_row[s.burst_bank], s.burst_column, dqm, dq);
      s.last_write_cycle[s.burst_bank] = s.cycle;
      s.words_written++;
    }
    s.burst_column = (s.burst_column + 1) & 0x1FF;
  }

  bool issued = false;
  uint32_t issued_data = 0;
  if (s.reading) {
    issued = true;
    issued_data = fetch(s.burst_bank, s.bank_row[s.burst_bank], s.burst_column);
    s.burst_column = (s.burst_column + 1) & 0x1FF;
    s.words_read++;
  }

  if (active) {
    s.commands_issued++;
    if (s.phase == 0) {
      require(now >= T_POWERUP, "command before the power-up wait ended");
      s.phase = 1;
    }
    if (s.phase == 1) require(command == 0x2 && (a >> 10 & 1), "first command after power-up is not PRECHARGE ALL");

    switch (command) {
      case 0x3:  // ACTIVE
        require(s.phase == 3, "ACTIVE before initialization");
        require(!s.bank_open[ba], "ACTIVE to an open bank");
        require(now - s.last_precharge[ba] >= T_RP - SLACK, "tRP");
        require(now - s.last_active[ba] >= T_RC - SLACK, "tRC");
        require(now - s.last_refresh >= T_RFC - SLACK, "tRFC before ACTIVE");
        require(s.cycle - s.mode_cycle >= T_MRD_CLOCKS, "tMRD before ACTIVE");
        s.bank_open[ba] = 1;
        s.bank_row[ba] = a;
        s.last_active[ba] = now;
        break;

      case 0x5:
      case 0x4:  // READ, WRITE
        require(s.phase == 3, "READ or WRITE before initialization");
        require(s.bank_open[ba], "READ or WRITE to a closed bank");
        require(now - s.last_active[ba] >= T_RCD - SLACK, "tRCD");
        require(!(a >> 10 & 1), "auto precharge with a full-page burst");
        s.burst_bank = ba;
        s.burst_column = a & 0x1FF;
        if (command == 0x5) {
          s.reading = 1;
          issued = true;
          issued_data = fetch(ba, s.bank_row[ba], s.burst_column);
          s.burst_column = (s.burst_column + 1) & 0x1FF;
          s.words_read++;
        } else {
          s.writing = 1;
          if (dqm != 0xF) {
            store(ba, s.bank_row[ba], s.burst_column, dqm, dq);
            s.last_write_cycle[ba] = s.cycle;
            s.words_written++;
          }
          s.burst_column = (s.burst_column + 1) & 0x1FF;
        }
        break;

      case 0x6: break;  // BURST TERMINATE

      case 0x2:  // PRECHARGE
        for (uint32_t b = 0; b < 4; b++)
          if (((a >> 10 & 1) || ba == b) && s.bank_open[b]) {
            require(now - s.last_active[b] >= T_RAS - SLACK, "tRAS");
            require(s.cycle - s.last_write_cycle[b] >= T_WR_CLOCKS, "tWR");
            s.bank_open[b] = 0;
            s.last_precharge[b] = now;
          } else if ((a >> 10 & 1) || ba == b) {
            if (s.phase != 3) s.last_precharge[b] = now;
          }
        if (s.phase == 1) {
          s.phase = 2;
          s.init_refreshes = 0;
        }
        break;

      case 0x1: {  // AUTO REFRESH
        double latest = -1.0e9;
        for (int b = 0; b < 4; b++) latest = std::max(latest, s.last_precharge[b]);
        require(!(s.bank_open[0] || s.bank_open[1] || s.bank_open[2] || s.bank_open[3]),
                "AUTO REFRESH with an open bank");
        require(now - latest >= T_RP - SLACK, "tRP before AUTO REFRESH");
        require(now - s.last_refresh >= T_RFC - SLACK, "tRFC");
        require(s.cycle - s.mode_cycle >= T_MRD_CLOCKS, "tMRD before AUTO REFRESH");
        s.last_refresh = now;
        if (s.phase == 2) s.init_refreshes++;
        if (s.phase == 3) s.refreshes_since_ready++;
        break;
      }

      case 0x0: {  // LOAD MODE REGISTER
        double latest = -1.0e9;
        for (int b = 0; b < 4; b++) latest = std::max(latest, s.last_precharge[b]);
        require(!(s.bank_open[0] || s.bank_open[1] || s.bank_open[2] || s.bank_open[3]),
                "LOAD MODE with an open bank");
        require(now - latest >= T_RP - SLACK, "tRP before LOAD MODE");
        require(now - s.last_refresh >= T_RFC - SLACK, "tRFC before LOAD MODE");
        require(s.phase == 3 || s.init_refreshes >= uint32_t(INIT_REFRESHES), "LOAD MODE before the initial refreshes");
        require((a & 7) == 7 && !(a >> 3 & 1) && (a >> 4 & 7) == uint32_t(CAS_LATENCY) && !(a >> 7 & 3) &&
                    !(a >> 9 & 1),
                "mode word is not full page, sequential, the expected CAS latency");
        s.mode_cycle = s.cycle;
        if (s.phase != 3) {
          s.phase = 3;
          s.ready_time = now;
        }
        break;
      }

      default: violation("unsupported command");
    }
  }

  // refresh rate and row open time
  if (s.phase == 3) {
    int64_t due = int64_t(std::llround((now - s.ready_time) / T_REFI));
    require(due - s.refreshes_since_ready <= REFRESH_SLACK, "refresh interval");
    for (int b = 0; b < 4; b++)
      if (s.bank_open[b]) require(now - s.last_active[b] <= T_RAS_MAX, "tRAS maximum");
  }

  // CAS latency pipeline, output times and the read trace
  for (int i = CAS_LATENCY - 1; i > 0; i--) {
    s.pipe_valid[i] = s.pipe_valid[i - 1];
    s.pipe_data[i] = s.pipe_data[i - 1];
  }
  s.pipe_valid[0] = issued;
  s.pipe_data[0] = issued_data;
  if (s.pipe_valid[CAS_LATENCY - 1]) {
    schedule(s.now + T_OH_PS + READ_TRACE_PS, BOARD_DRIVE, 0, 1, 0xBADDA7A0u);
    schedule(s.now + T_AC_PS + READ_TRACE_PS, BOARD_DATA, 0, 0, s.pipe_data[CAS_LATENCY - 1]);
  } else {
    schedule(s.now + T_OH_PS + READ_TRACE_PS, BOARD_DRIVE, 0, 0, 0);
  }
}

// USB HOST
// Both always blocks of the host model at one rising edge of the bridge clock
void Bench::host_edge(HostOutputs& next) {
  State& s = state_;
  uint32_t rd_n = top_->usb_rd_n, wr_n = top_->usb_wr_n, oe_n = top_->usb_oe_n;
  uint32_t txe_n = s.forced ? 1 : s.txe_var;
  uint32_t driving = s.driving;

  // OUT FIFO of the bridge
  if (!rd_n && !s.rxf_n) {
    if (!driving) {
      host_error("RD_N low while the bridge does not drive the bus");
    } else {
      s.out_queue.pop_front();
      s.words_out++;
    }
  }
  next.driving = !oe_n;
  next.rxf_n = s.out_queue.empty();
  next.drive_word = s.out_queue.empty() ? 0xDEADBEEFu : s.out_queue.front();

  // IN FIFO of the bridge
  s.clocks++;
  if (!txe_n) s.clocks_ready++;
  if (!txe_n && s.txe_n_before) s.ready_stretches++;
  if (!txe_n && s.high_clocks == 1) host_error("TXE_N high for one clock only");
  s.high_clocks = txe_n ? s.high_clocks + 1 : 0;
  s.txe_n_before = txe_n;

  if (!wr_n) {
    if (driving) {
      host_error("WR_N low while the bridge drives the bus");
    } else if (top_->usb_be_seen != 0xF) {
      host_error("byte enables %x on an IN word", top_->usb_be_seen);
    } else if (txe_n) {
      s.words_refused++;
    } else {
      take_word(top_->usb_data_seen);
    }
  }

  next.txe_n = s.txe_var;
  if (s.stretch > 1) {
    s.stretch--;
  } else if (txe_n) {
    next.txe_n = 0;
    s.stretch = 1 + urandom_range(2 * STALL_MEAN - 2);
  } else {
    next.txe_n = 1;
    s.stretch = 2 + urandom_range(2 * STALL_MEAN - 4);
  }
}

static uint32_t record_words(uint32_t header) {
  if (header >> 16 != 0xA1F5) return 0;
  switch (header & 0xFF) {
    case 1: return 488;
    case 2: return 8;
    case 3: return 3;
    default: return 0;
  }
}

void Bench::take_word(uint32_t word) {
  State& s = state_;
  s.words_in++;
  if (s.expected_words == 0) {
    s.expected_words = record_words(word);
    if (s.expected_words == 0) {
      if (!s.skipping) host_error("word %08x where a record header was expected", word);
      s.skipping = 1;
      return;
    }
    s.skipping = 0;
    s.assembling.clear();
  }
  s.assembling.push_back(word);
  if (s.assembling.size() == s.expected_words) {
    s.expected_words = 0;
    if ((s.assembling[0] & 0xFF) == 3)
      take_response(s.assembling);
    else
      take_record(s.assembling);
  }
}

// Responses come back in command order, each with the tag and address of the
// oldest command that has none yet.
void Bench::take_response(const std::vector<uint32_t>& response) {
  for (Command& command : state_.commands)
    if (!command.answered) {
      if ((response[1] >> 24) != command.tag || (response[1] & 0xFFFF) != command.address ||
          (response[1] >> 16 & 0xFF) != 0)
        host_error("response tag %02x address %04x, expected tag %02x address %04x", response[1] >> 24,
                   response[1] & 0xFFFF, command.tag, command.address);
      command.answered = 1;
      command.status = uint8_t(response[0] >> 8);
      command.data = response[2];
      return;
    }
  host_error("response %08x %08x %08x with no command waiting", response[0], response[1], response[2]);
}

uint8_t Bench::post(uint8_t operation, uint16_t address, uint32_t data) {
  State& s = state_;
  uint8_t tag = s.next_tag++;
  s.out_queue.push_back((uint32_t(operation) << 28) | (uint32_t(tag) << 16) | address);
  s.out_queue.push_back(data);
  s.commands.push_back(Command{tag, address, 0, 0, 0});
  return tag;
}

bool Bench::collect(uint8_t tag, uint8_t& status, uint32_t& data) {
  auto& commands = state_.commands;
  for (size_t i = commands.size(); i-- > 0;)
    if (commands[i].tag == tag) {
      if (!commands[i].answered) return false;
      status = commands[i].status;
      data = commands[i].data;
      commands.erase(commands.begin() + long(i));
      return true;
    }
  return false;
}

// BENCH SEQUENCE
void Bench::core_probes() {
  if (top_->row_commit)
    log("O %lu %u %u %u\n", (unsigned long)ns(), top_->row_frame, top_->row_y, top_->row_length);
  if (top_->row_dropped) log("N %lu %u %u\n", (unsigned long)ns(), top_->row_frame, top_->row_y);
}

// Every frame either gets a slot of the SDRAM ring or is dropped whole; a
// drop shows as the writer's frame state entering F_DROPPING (2).
void Bench::sdram_probes() {
  if (top_->ring_allocate)
    log("G %lu %u 1 %u\n", (unsigned long)ns(), top_->ring_head_frame, top_->ring_used);
  if (top_->ring_frame_state == 2 && state_.frame_state_seen != 2)
    log("G %lu %u 0 %u\n", (unsigned long)ns(), top_->ring_frame, top_->ring_used);
  state_.frame_state_seen = top_->ring_frame_state;
}

void Bench::log_traffic(int index) {
  State& s = state_;
  log("B %lu %d %ld %ld %ld %ld %ld %ld %u %ld\n", (unsigned long)ns(), index, (long)s.words_written,
      (long)s.words_read, (long)s.cycle, (long)s.clocks, (long)s.clocks_ready, (long)s.words_in,
      top_->ring_used, (long)s.ready_stretches);
}

void Bench::outputs_changed() {
  State& s = state_;
  uint32_t now = top_->trigger, before = s.trigger_seen;
  if (now == before) return;
  s.trigger_seen = now;
  for (int v = 0; v < VIEWS; v++)
    if ((now >> v & 1) && !(before >> v & 1)) {
      int frame = s.trigger_count[v]++;
      if (frame < frames_) {
        schedule(s.now + delay_ps_[frame][v], SENSOR_TRIGGER, v, 1);
        schedule(s.now + delay_ps_[frame][v] + TRIGGER_PULSE_PS, SENSOR_TRIGGER, v, 0);
      }
    }
  if ((now & 1) && !(before & 1)) trigger_rise();
  if (!(now & 1) && (before & 1)) trigger_fall();
}

// At every trigger the bench logs the SDRAM words moved and the host's ready
// clocks and stretches, so every frame period gets its own bandwidth figures.
void Bench::trigger_rise() {
  State& s = state_;
  s.trigger_rise = s.now;
  if ((top_->trigger & 6) != 6) fail("trigger outputs not together");
  log("T %lu %d\n", (unsigned long)ns(), s.triggers);
  log_traffic(s.triggers);
  s.triggers++;
  printf("[%lu ns] tb_rate: trigger %d of %d\n", (unsigned long)ns(), s.progress++, frames_);
  fflush(stdout);
  fflush(out_);

  // frame sequence
  if (s.run_frames && s.frames_run < uint32_t(frames_)) {
    int frame = int(s.frames_run++);
    if (frame == stall_frame_) {
      // The bridge refuses every word while the host does not read, so TXE_N
      // is held high for the whole stall.
      log("S %lu 1 %ld\n", (unsigned long)ns(), (long)s.words_in);
      s.forced = 1;
      top_->usb_txe_n = 1;
      dirty_ = true;
      schedule(s.now + stall_ps_, STALL_END);
    }
    if (frame == frames_ - 1) write_job(JOB_STOP, CONTROL, 0x2);
  }
  if (s.step == WAIT_TRIGGERS) check_triggers();
}

void Bench::trigger_fall() {
  State& s = state_;
  Time width_ps = s.now - s.trigger_rise;
  int width = int(std::lround(double(width_ps) * 75.0e-6));
  if (width != trigger_width_)
    fail("trigger " + std::to_string(width) + " clocks wide, expected " + std::to_string(trigger_width_));
  log("Y %lu %lu\n", (unsigned long)ns(), (unsigned long)width_ps);
}

uint32_t Bench::start_job(uint32_t kind, int count, const uint8_t* operation, const uint16_t* address,
                          const uint32_t* data) {
  Job job{};
  job.kind = kind;
  job.count = uint32_t(count);
  for (int i = 0; i < count; i++) {
    job.operation[i] = operation[i];
    job.address[i] = address[i];
    job.data[i] = data ? data[i] : 0;
  }
  job.tag = post(job.operation[0], job.address[0], job.data[0]);
  state_.jobs.push_back(job);
  return job.tag;
}

void Bench::read_job(uint16_t address) {
  uint8_t operation = 1;
  start_job(JOB_MAIN, 1, &operation, &address, nullptr);
}

void Bench::write_job(uint32_t kind, uint16_t address, uint32_t data) {
  uint8_t operation = 2;
  start_job(kind, 1, &operation, &address, &data);
}

void Bench::counters_job(uint32_t kind) {
  uint8_t operation[9];
  std::fill(operation, operation + 9, 1);
  start_job(kind, 9, operation, COUNTERS, nullptr);
}

// Each waiting access looks for its response at every rising edge of the
// bridge clock, and gives up after 100,000 of them.
void Bench::poll_jobs() {
  auto& jobs = state_.jobs;
  for (size_t i = 0; i < jobs.size();) {
    Job& job = jobs[i];
    uint8_t status;
    uint32_t data;
    if (!collect(job.tag, status, data)) {
      if (++job.waited < uint32_t(COLLECT_CLOCKS)) {
        i++;
        continue;
      }
      give_up(job.tag);
      status = 0xFF;
      data = 0;
    }
    job.status[job.index] = status;
    job.value[job.index] = data;
    job.worst = std::max(job.worst, status);
    job.waited = 0;
    if (++job.index < job.count) {
      job.tag = post(job.operation[job.index], job.address[job.index], job.data[job.index]);
      i++;
      continue;
    }
    Job done = job;
    jobs.erase(jobs.begin() + long(i));
    job_done(done);
  }
}

void Bench::give_up(uint8_t tag) {
  auto& commands = state_.commands;
  host_error("no response for tag %02x", tag);
  for (size_t c = 0; c < commands.size(); c++)
    if (commands[c].tag == tag) {
      commands.erase(commands.begin() + long(c));
      break;
    }
}

void Bench::job_done(Job& job) {
  State& s = state_;
  char text[64];
  switch (job.kind) {
    case JOB_COUNTERS:
    case JOB_FINAL:
      log("%c %lu %u", job.kind == JOB_COUNTERS ? 'C' : 'F', (unsigned long)ns(), job.worst);
      for (int i = 0; i < 9; i++) log(" %08x", job.value[i]);
      log("\n");
      if (job.kind == JOB_FINAL) {
        log("L %x\n", top_->led);
        log("H %ld %ld %ld %ld\n", (long)s.host_errors, (long)s.words_in, (long)s.clocks, (long)s.clocks_ready);
        if (s.host_errors != 0) fail(std::to_string(s.host_errors) + " host model errors");
        log("D %d %d %d\n", s.errors, s.rows, s.trailers);
        printf("[%lu ns] tb_rate: %d rows, %d trailers, %d bench errors\n", (unsigned long)ns(), s.rows,
               s.trailers, s.errors);
        finish();
      }
      break;
    case JOB_STOP:
    case JOB_MAIN:
      if (job.status[0] != 0) {
        snprintf(text, sizeof text, "%s of %04x status %u", job.operation[0] == 1 ? "read" : "write",
                 job.address[0], job.status[0]);
        fail(text);
      }
      if (job.kind == JOB_MAIN) main_done(job);
      break;
  }
}

// MAIN SEQUENCE
// Reset, wait for the PLL and the SDRAM, check the identity, write the
// register set, start the triggers, then wait for the last frame's trailer
// or the deadline and read the final counters.
void Bench::woken() {
  State& s = state_;
  switch (s.step) {
    case POLL_WAIT:
      s.step = POLL_READ;
      read_job(STATUS);
      break;
    case WAIT_LAST:
      log("X %lu no trailer of the last frame by the deadline\n", (unsigned long)ns());
      wake(FINAL_WAIT_PS, FINAL_WAIT);
      break;
    case FINAL_WAIT:
      log_traffic(s.triggers);
      s.step = FINAL_READ;
      counters_job(JOB_FINAL);
      break;
    default: break;
  }
}

void Bench::main_done(const Job& job) {
  State& s = state_;
  uint32_t data = job.value[0];
  char text[64];
  switch (s.step) {
    case POLL_READ:
      if ((data >> 8 & 3) == 3) {
        s.step = READ_ID;
        read_job(ID);
      } else {
        wake(READY_POLL_PS, POLL_WAIT);
      }
      break;
    case READ_ID:
      if (data != 0x414C5048u) {
        snprintf(text, sizeof text, "ID %08x", data);
        fail(text);
      }
      s.step = READ_VERSION;
      read_job(VERSION);
      break;
    case READ_VERSION:
      if ((data & 0xFFFF) != (0x100u | top_->hypotheses)) {
        snprintf(text, sizeof text, "VERSION %08x", data);
        fail(text);
      }
      log("S %lu ready\n", (unsigned long)ns());
      s.step = WRITES;
      pump_writes();
      break;
    case START:
      s.step = WAIT_TRIGGERS;
      check_triggers();
      break;
    default: break;
  }
}

// The register set goes out with up to 64 writes outstanding.
void Bench::pump_writes() {
  State& s = state_;
  for (;;) {
    bool posted_all = s.writes_posted == writes_.size();
    if (s.write_tags.size() == 64 || (posted_all && !s.write_tags.empty())) {
      uint8_t status;
      uint32_t data;
      if (!collect(s.write_tags.front(), status, data)) {
        if (++s.write_waited < uint32_t(COLLECT_CLOCKS)) return;
        give_up(s.write_tags.front());
        status = 0xFF;
      }
      s.write_waited = 0;
      s.write_tags.pop_front();
      if (status != 0) fail("write status " + std::to_string(status));
      continue;
    }
    if (!posted_all) {
      const auto& write = writes_[s.writes_posted++];
      s.write_tags.push_back(post(2, write.first, write.second));
      continue;
    }
    break;
  }
  log("W %lu %zu\n", (unsigned long)ns(), writes_.size());
  s.run_frames = 1;
  s.step = START;
  write_job(JOB_MAIN, CONTROL, 0x3);
}

void Bench::check_triggers() {
  State& s = state_;
  if (s.triggers != frames_) return;
  if (s.last_trailer)
    wake(FINAL_WAIT_PS, FINAL_WAIT);
  else
    wake(deadline_ps_, WAIT_LAST);
}

void Bench::last_trailer() {
  State& s = state_;
  s.last_trailer = 1;
  if (s.step == WAIT_LAST) wake(FINAL_WAIT_PS, FINAL_WAIT);
}

// Row records and trailers as the host takes them
void Bench::take_record(const std::vector<uint32_t>& record) {
  State& s = state_;
  log("R %lu %zu", (unsigned long)ns(), record.size());
  for (uint32_t word : record) log(" %08x", word);
  log("\n");
  if ((record[0] & 0xFF) == 2) {
    s.trailers++;
    counters_job(JOB_COUNTERS);
    if (record[1] == uint32_t(frames_)) last_trailer();
  } else {
    s.rows++;
  }
}

void Bench::finish() {
  finished_ = true;
  if (out_) {
    fclose(out_);
    out_ = nullptr;
  }
}

void Bench::run(uint64_t save_trigger, const char* save_path) {
  while (!finished_) {
    step();
    if (save_path && uint64_t(state_.triggers) >= save_trigger) {
      save(save_path);
      return;
    }
  }
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vtb_rate>(context.get(), "TOP");
  Bench bench(context.get(), top.get());

  // Each match is copied at once, because the context returns it in one buffer.
  std::string restore_path = context->commandArgsPlusMatch("restore=");
  std::string save_path = context->commandArgsPlusMatch("save=");
  std::string save_trigger = context->commandArgsPlusMatch("save_trigger=");
  restore_path = restore_path.empty() ? "" : restore_path.substr(9);
  save_path = save_path.empty() ? "" : save_path.substr(6);
  uint64_t trigger = save_trigger.empty() ? 0 : strtoull(save_trigger.c_str() + 14, nullptr, 10);

  bench.start(restore_path.empty() ? nullptr : restore_path.c_str());
  bench.run(trigger, save_path.empty() ? nullptr : save_path.c_str());
  top->final();
  return 0;
}
