#include <algorithm>
#include <cinttypes>
#include <climits>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vmamey_tex.h"
#include "verilated.h"

namespace {

// times in femtoseconds
constexpr int64_t CORE_PERIOD = 909000;
constexpr int64_t RING_PERIOD = 10000000;

constexpr int CORE_RELEASE_FIRST = 6;
constexpr int CORE_RELEASE_LAST = 9;
constexpr int RING_RELEASE_FIRST = 4;
constexpr int RING_RELEASE_LAST = 6;

// ring cycles a read may wait for its answer before the power-up counts as hung
constexpr int ANSWER_LIMIT = 100;
constexpr int BUSY_RETRIES = 3;
constexpr int TAIL_CYCLES = 20;

constexpr int OP_READ = 1;
constexpr int OP_RESPONSE = 2;
constexpr int OP_BUSY = 3;

struct Register {
  int number;
  std::string name;
  uint64_t value;
};

std::vector<Register> reset_registers() {
  static const int coefficients[2][3][3] = {
      {{4787, 0, 7370}, {4787, -877, -2191}, {4787, 8684, 0}},
      {{4787, 0, 6901}, {4787, -770, -2674}, {4787, 8805, 0}},
  };
  static const int input_offsets[3] = {256, 2048, 2048};
  std::vector<Register> registers;

  for (int set = 0; set < 2; ++set) {
    const int base = 0x10 * set;
    const std::string prefix = "mat" + std::to_string(set);
    for (int i = 0; i < 3; ++i)
      for (int j = 0; j < 3; ++j)
        registers.push_back({base + 3 * i + j,
                             prefix + "_coef[" + std::to_string(i) + "][" + std::to_string(j) + "]",
                             static_cast<uint64_t>(coefficients[set][i][j]) & 0xFFFF});
    for (int j = 0; j < 3; ++j)
      registers.push_back({base + 0x9 + j, prefix + "_ioff[" + std::to_string(j) + "]",
                           static_cast<uint64_t>(input_offsets[j])});
    for (int i = 0; i < 3; ++i)
      registers.push_back({base + 0xC + i, prefix + "_ooff[" + std::to_string(i) + "]", 0});
    registers.push_back({base + 0xF, "unlisted", 0});
  }
  registers.push_back({0x20, "control", 0});
  registers.push_back({0x21, "lattice_index", 0});
  return registers;
}

uint64_t ring_word(int op, int node, int reg, uint64_t data) {
  return (static_cast<uint64_t>(op) << 62) | (static_cast<uint64_t>(node) << 58) |
         (static_cast<uint64_t>(reg) << 48) | (data & 0xFFFFFFFFFFFFull);
}

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%" PRIx64, value);
  return text;
}

std::string register_text(int number) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%03x", number);
  return text;
}

std::string cycles(int count) { return std::to_string(count) + (count == 1 ? " cycle" : " cycles"); }

std::string word_text(uint64_t word) {
  char text[80];
  std::snprintf(text, sizeof text, "op %d node %d reg 0x%03x data 0x%012" PRIx64,
                static_cast<int>(word >> 62), static_cast<int>((word >> 58) & 0xF),
                static_cast<int>((word >> 48) & 0x3FF), word & 0xFFFFFFFFFFFFull);
  return text;
}

std::string at(int64_t time) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f ns", time * 1e-6);
  return text;
}

struct Clock {
  int64_t half;
  int64_t next;
  bool level;

  // first rising edge at phase; the clock starts high when a falling edge comes first
  Clock(int64_t period, int64_t phase) : half(period / 2) {
    level = phase >= half;
    next = level ? phase - half : phase;
  }

  int64_t rise_time(int64_t index) const {
    const int64_t first = level ? next + half : next;
    return first + index * 2 * half;
  }
};

struct Outcome {
  std::vector<std::string> problems;
  int reads = 0;
  int64_t tex_ready_rise = -1;
  int64_t end_time = 0;
};

class PowerUp {
 public:
  explicit PowerUp(uint32_t seed) : seed_(seed), random_(seed), registers_(reset_registers()) {}

  Outcome run();

  int core_release_edge = 0;
  int ring_release_edge = 0;
  int node = 0;

 private:
  void problem(const std::string& text) { outcome_.problems.push_back(text); }
  void core_sample(int64_t time);
  void ring_sample(int64_t time);
  uint64_t expected_answer(int op) const {
    const Register& reg = registers_[next_];
    return ring_word(op, node, reg.number, op == OP_RESPONSE ? reg.value : 0);
  }

  uint32_t seed_;
  std::mt19937_64 random_;
  std::vector<Register> registers_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vmamey_tex> top_;
  Outcome outcome_;

  // edge numbers count rising edges from 0, and a sample at edge n sees the value after n - 1
  int64_t core_edge_ = -1;
  int64_t ring_edge_ = -1;
  int64_t core_released_at_ = -1;
  int64_t ring_released_at_ = -1;

  bool tex_ready_rose_ = false;
  int tex_ready_low_ = 0;
  int64_t tex_ready_low_first_ = 0;
  int smp_valid_high_ = 0;
  int tex_ready_in_reset_ = 0;
  int unexpected_words_ = 0;

  // ring master
  size_t next_ = 0;
  bool outstanding_ = false;
  int64_t request_edge_ = 0;
  int busy_ = 0;
  bool present_ = false;
  uint64_t present_word_ = 0;
  int64_t done_edge_ = -1;
  bool hung_ = false;
};

void PowerUp::core_sample(int64_t time) {
  ++core_edge_;
  const bool tex_ready = top_->tex_ready;
  const bool smp_valid = top_->smp_valid;
  if (core_edge_ < 2) return;

  // no texel is offered, so no sample can appear once reset has acted
  if (smp_valid) {
    if (smp_valid_high_ == 0) problem("smp_valid high at " + at(time));
    ++smp_valid_high_;
  }

  const int64_t since_release = core_released_at_ < 0 ? -1 : core_edge_ - core_released_at_;
  if (since_release < 3) {
    if (tex_ready) {
      if (tex_ready_in_reset_ == 0) problem("tex_ready high in reset at " + at(time));
      ++tex_ready_in_reset_;
    }
    return;
  }
  if (tex_ready) {
    if (!tex_ready_rose_) outcome_.tex_ready_rise = since_release;
    tex_ready_rose_ = true;
  } else if (tex_ready_rose_) {
    if (tex_ready_low_ == 0) tex_ready_low_first_ = time;
    ++tex_ready_low_;
  }
}

void PowerUp::ring_sample(int64_t time) {
  ++ring_edge_;
  const bool valid = top_->ring_out_valid;
  const uint64_t word = top_->ring_out_data;

  if (ring_edge_ >= 2 && valid) {
    const int op = static_cast<int>(word >> 62);
    const bool answer = outstanding_ && ring_edge_ > request_edge_ && (op == OP_RESPONSE || op == OP_BUSY) &&
                        (word & ~0xFFFFFFFFFFFFull) == (expected_answer(op) & ~0xFFFFFFFFFFFFull);
    if (!answer) {
      if (unexpected_words_ < 3) problem("unexpected ring word " + word_text(word) + " at " + at(time));
      ++unexpected_words_;
    } else if (op == OP_BUSY) {
      problem("read of " + register_text(registers_[next_].number) + " answered busy at " + at(time));
      outstanding_ = false;
      if (++busy_ > BUSY_RETRIES) {
        ++next_;
        busy_ = 0;
      }
    } else {
      const Register& reg = registers_[next_];
      const uint64_t value = word & 0xFFFFFFFFFFFFull;
      if (value != reg.value)
        problem("reg " + register_text(reg.number) + " " + reg.name + " read " + hex(value) + ", reset value " +
                hex(reg.value));
      ++outcome_.reads;
      outstanding_ = false;
      busy_ = 0;
      ++next_;
    }
  }

  if (outstanding_ && ring_edge_ - request_edge_ > ANSWER_LIMIT) {
    problem("no answer to the read of " + register_text(registers_[next_].number) + " within " +
            std::to_string(ANSWER_LIMIT) + " ring cycles");
    hung_ = true;
    return;
  }

  // the word for the next edge, which the node may take from edge 3 after the ring release
  present_ = false;
  const bool ring_ready = ring_released_at_ >= 0 && ring_edge_ + 1 >= ring_released_at_ + 3;
  const bool core_ready = core_released_at_ >= 0 && core_edge_ >= core_released_at_ + 3;
  if (!outstanding_ && next_ < registers_.size() && ring_ready && core_ready) {
    present_ = true;
    present_word_ = ring_word(OP_READ, node, registers_[next_].number, 0);
    outstanding_ = true;
    request_edge_ = ring_edge_ + 1;
  }
  if (next_ == registers_.size() && done_edge_ < 0) done_edge_ = ring_edge_;
}

Outcome PowerUp::run() {
  std::uniform_int_distribution<int64_t> core_phase(1, CORE_PERIOD - 1);
  std::uniform_int_distribution<int64_t> ring_phase(1, RING_PERIOD - 1);
  std::uniform_int_distribution<int> core_edges(CORE_RELEASE_FIRST, CORE_RELEASE_LAST);
  std::uniform_int_distribution<int> ring_edges(RING_RELEASE_FIRST, RING_RELEASE_LAST);
  std::uniform_real_distribution<double> fraction(0.05, 0.95);
  std::uniform_int_distribution<int> node_id(0, 15);

  Clock core(CORE_PERIOD, core_phase(random_));
  Clock ring(RING_PERIOD, ring_phase(random_));
  core_release_edge = core_edges(random_);
  ring_release_edge = ring_edges(random_);
  int64_t core_release = core.rise_time(core_release_edge - 1);
  core_release += static_cast<int64_t>(fraction(random_) * CORE_PERIOD);
  int64_t ring_release = ring.rise_time(ring_release_edge - 1);
  ring_release += static_cast<int64_t>(fraction(random_) * RING_PERIOD);
  node = node_id(random_);

  // a fresh model, so every flop and SRAM word starts from this seed's random state
  context_ = std::make_unique<VerilatedContext>();
  context_->randReset(2);
  context_->randSeed(static_cast<int>(seed_));
  top_ = std::make_unique<Vmamey_tex>(context_.get(), "mamey_tex");

  top_->core_clk = core.level;
  top_->ring_clk = ring.level;
  top_->core_rst_n = 0;
  top_->ring_rst_n = 0;
  top_->tex_valid = 0;
  for (int index = 0; index < 4; ++index) top_->tex_data[index] = 0;
  top_->smp_ready = 1;
  top_->ring_in_valid = 0;
  top_->ring_in_data = 0;
  top_->ring_node_id = node;
  top_->test_mode = 0;
  top_->scan_en = 0;
  top_->scan_in = 0;
  top_->eval();

  int64_t time = 0;
  while (!hung_ && !(done_edge_ >= 0 && ring_edge_ >= done_edge_ + TAIL_CYCLES)) {
    time = std::min(core.next, ring.next);
    if (core_release >= 0) time = std::min(time, core_release);
    if (ring_release >= 0) time = std::min(time, ring_release);

    // rising edges sample the outputs as the neighbours would, before the edge
    const bool core_rise = core.next == time && !core.level;
    const bool ring_rise = ring.next == time && !ring.level;
    if (core_rise) core_sample(time);
    if (ring_rise) ring_sample(time);

    if (core_release == time) {
      top_->core_rst_n = 1;
      core_release = -1;
    }
    if (ring_release == time) {
      top_->ring_rst_n = 1;
      ring_release = -1;
    }
    if (core.next == time) {
      core.level = !core.level;
      core.next += core.half;
      if (core.level && top_->core_rst_n && core_released_at_ < 0) core_released_at_ = core_edge_;
    }
    if (ring.next == time) {
      ring.level = !ring.level;
      ring.next += ring.half;
      if (ring.level && top_->ring_rst_n && ring_released_at_ < 0) ring_released_at_ = ring_edge_;
      if (!ring.level) {
        top_->ring_in_valid = present_;
        top_->ring_in_data = present_ ? present_word_ : 0;
      }
    }
    top_->core_clk = core.level;
    top_->ring_clk = ring.level;
    top_->eval();
  }

  if (!tex_ready_rose_) problem("tex_ready never rose after the core reset");
  if (tex_ready_low_)
    problem("tex_ready low for " + cycles(tex_ready_low_) + " after it rose, first at " +
            at(tex_ready_low_first_));
  if (smp_valid_high_ > 1) problem("smp_valid high for " + cycles(smp_valid_high_));
  if (unexpected_words_ > 3) problem(std::to_string(unexpected_words_) + " unexpected ring words in all");

  top_->final();
  outcome_.end_time = time;
  return outcome_;
}

void usage(const char* program) {
  std::fprintf(stderr, "usage: %s [--count N] [--seed S]\n", program);
  std::exit(2);
}

}  // namespace

int main(int argc, char** argv) {
  long count = 20000;
  long seed = 1;
  for (int index = 1; index < argc; ++index) {
    if (index + 1 < argc && !std::strcmp(argv[index], "--count")) {
      count = std::strtol(argv[++index], nullptr, 10);
    } else if (index + 1 < argc && !std::strcmp(argv[index], "--seed")) {
      seed = std::strtol(argv[++index], nullptr, 10);
    } else {
      usage(argv[0]);
    }
  }
  // a seed of 0 would make Verilator pick its own
  if (count < 1 || seed < 1 || seed + count - 1 > INT_MAX) usage(argv[0]);

  long failed = 0;
  long reads = 0;
  std::map<int64_t, long> rises;
  double simulated = 0;
  for (long index = 0; index < count; ++index) {
    const uint32_t this_seed = static_cast<uint32_t>(seed + index);
    PowerUp power_up(this_seed);
    const Outcome outcome = power_up.run();
    reads += outcome.reads;
    if (outcome.tex_ready_rise >= 0) ++rises[outcome.tex_ready_rise];
    simulated += outcome.end_time * 1e-6;
    if (outcome.problems.empty()) continue;

    ++failed;
    std::string line;
    for (const auto& text : outcome.problems) line += (line.empty() ? "" : "; ") + text;
    std::printf("powerup: seed %u failed (core release after edge %d, ring release after edge %d, node %d): %s\n",
                this_seed, power_up.core_release_edge, power_up.ring_release_edge, power_up.node, line.c_str());
    std::fflush(stdout);
  }

  std::string spread;
  for (const auto& [edge, number] : rises)
    spread += (spread.empty() ? "edge " : ", edge ") + std::to_string(edge) + " in " + std::to_string(number);
  std::printf("powerup: tex_ready first sampled high after the core release at %s power-ups\n",
              spread.empty() ? "no edge in any of the" : spread.c_str());
  std::printf("powerup: %ld power-ups from seed %ld, %ld registers read back, %.0f ns simulated, %ld failed\n", count,
              seed, reads, simulated, failed);
  if (failed) {
    std::printf("powerup: FAILED, %ld of %ld power-ups\n", failed, count);
    return 1;
  }
  std::printf("powerup: passed\n");
  return 0;
}
