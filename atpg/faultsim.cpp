#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <iostream>
#include <random>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

using Word = uint64_t;

enum Op { NOT = 1, AND = 2, OR = 3, XOR = 4, ZERO = 5, ONE = 6, INPUT = 16 };
enum Source { GATE = 0, FREE_INPUT, HELD, LOAD, UNKNOWN };

struct Value {
  Word zero, one;  // both clear is unknown
};

struct Location {
  int node, pin;
};

struct Fault {
  int id, stuck;
  std::vector<Location> places;
};

// MODEL
static int node_count, input_count, load_count;
static std::vector<std::vector<int>> functions;
static std::vector<int> node_function, node_source, source_arg, node_level;
static std::vector<int> fanin_start, fanin;
static std::vector<int> fanout_start, fanout;
static std::vector<int> observed_kind;  // -1 not observed, 0 output, 1 capture, 2 memory
static std::vector<Fault> faults;
static std::vector<char> active;
static int max_level;
static int threads = 4;

static inline Value evaluate(int node, const Value *inputs) {
  Value stack[16];
  int top = 0;
  for (int op : functions[node_function[node]]) {
    if (op >= INPUT) {
      stack[top++] = inputs[op - INPUT];
    } else if (op == NOT) {
      std::swap(stack[top - 1].zero, stack[top - 1].one);
    } else if (op == ZERO) {
      stack[top++] = {~Word(0), 0};
    } else if (op == ONE) {
      stack[top++] = {0, ~Word(0)};
    } else {
      Value right = stack[--top];
      Value left = stack[--top];
      if (op == AND)
        stack[top++] = {left.zero | right.zero, left.one & right.one};
      else if (op == OR)
        stack[top++] = {left.zero & right.zero, left.one | right.one};
      else
        stack[top++] = {(left.zero & right.zero) | (left.one & right.one),
                        (left.zero & right.one) | (left.one & right.zero)};
    }
  }
  return stack[0];
}

static void read_model(const char *path) {
  FILE *file = fopen(path, "r");
  if (!file) {
    fprintf(stderr, "FAIL cannot open %s\n", path);
    exit(1);
  }
  int function_count, fault_count;
  if (fscanf(file, "model %d %d %d %d %d", &node_count, &function_count, &fault_count, &input_count, &load_count) != 5) {
    fprintf(stderr, "FAIL %s has no model header\n", path);
    exit(1);
  }
  functions.resize(function_count);
  for (auto &function : functions) {
    int length;
    if (fscanf(file, " f %d", &length) != 1) exit(2);
    function.resize(length);
    for (int &op : function)
      if (fscanf(file, "%d", &op) != 1) exit(2);
  }
  node_function.assign(node_count, -1);
  node_source.assign(node_count, GATE);
  source_arg.assign(node_count, 0);
  observed_kind.assign(node_count, -1);
  node_level.assign(node_count, 0);
  fanin_start.assign(node_count + 1, 0);
  for (int node = 0; node < node_count; node++) {
    int kind, arg, count;
    if (fscanf(file, " n %d %d %d", &kind, &arg, &count) != 3) {
      fprintf(stderr, "FAIL node %d does not parse\n", node);
      exit(2);
    }
    node_source[node] = kind;
    if (kind == GATE)
      node_function[node] = arg;
    else
      source_arg[node] = arg;
    for (int index = 0; index < count; index++) {
      int input;
      if (fscanf(file, "%d", &input) != 1) exit(2);
      if (input >= node) {
        fprintf(stderr, "FAIL node %d reads node %d out of order\n", node, input);
        exit(2);
      }
      fanin.push_back(input);
      node_level[node] = std::max(node_level[node], node_level[input] + 1);
    }
    fanin_start[node + 1] = fanin.size();
  }
  int observed_count;
  if (fscanf(file, " o %d", &observed_count) != 1) exit(2);
  for (int index = 0; index < observed_count; index++) {
    int node, kind;
    if (fscanf(file, "%d %d", &node, &kind) != 2) exit(2);
    observed_kind[node] = kind;
  }
  faults.resize(fault_count);
  for (auto &fault : faults) {
    int count;
    if (fscanf(file, " x %d %d %d", &fault.id, &fault.stuck, &count) != 3) {
      fprintf(stderr, "FAIL fault list does not parse\n");
      exit(2);
    }
    fault.places.resize(count);
    for (auto &place : fault.places)
      if (fscanf(file, "%d %d", &place.node, &place.pin) != 2) exit(2);
  }
  fclose(file);

  std::vector<int> count(node_count + 1, 0);
  for (int node = 0; node < node_count; node++)
    for (int index = fanin_start[node]; index < fanin_start[node + 1]; index++) count[fanin[index] + 1]++;
  for (int node = 0; node < node_count; node++) count[node + 1] += count[node];
  fanout_start = count;
  fanout.resize(fanin.size());
  std::vector<int> fill(fanout_start.begin(), fanout_start.end() - 1);
  for (int node = 0; node < node_count; node++)
    for (int index = fanin_start[node]; index < fanin_start[node + 1]; index++) fanout[fill[fanin[index]]++] = node;
  max_level = 0;
  for (int level : node_level) max_level = std::max(max_level, level);
  active.assign(fault_count, 1);
}

// GOOD MACHINE
struct Batch {
  int size = 0;
  std::vector<std::string> patterns;
};

static void simulate_good(const Batch &batch, std::vector<Value> &good) {
  good.resize(node_count);
  Word used = batch.size == 64 ? ~Word(0) : ((Word(1) << batch.size) - 1);
  Value inputs[16];
  for (int node = 0; node < node_count; node++) {
    int kind = node_source[node];
    if (kind == GATE) {
      int start = fanin_start[node], end = fanin_start[node + 1];
      for (int index = start; index < end; index++) inputs[index - start] = good[fanin[index]];
      good[node] = evaluate(node, inputs);
    } else if (kind == HELD) {
      good[node] = source_arg[node] ? Value{0, ~Word(0)} : Value{~Word(0), 0};
    } else if (kind == UNKNOWN) {
      good[node] = {0, 0};
    } else {
      int position = kind == FREE_INPUT ? source_arg[node] : input_count + source_arg[node];
      Word one = 0, known = 0;
      for (int bit = 0; bit < batch.size; bit++) {
        char value = batch.patterns[bit][position];
        if (value == '1') one |= Word(1) << bit;
        if (value != 'X') known |= Word(1) << bit;
      }
      good[node] = {known & ~one & used, one & used};
    }
  }
}

// FAULTY MACHINE
struct Scratch {
  std::vector<Value> value;
  std::vector<int> stamp;
  std::vector<int> scheduled;
  std::vector<std::vector<int>> buckets;
  std::vector<int> override_stamp;
  int current = 0;
  explicit Scratch() {
    value.resize(node_count);
    stamp.assign(node_count, -1);
    scheduled.assign(node_count, -1);
    override_stamp.assign(node_count, -1);
    buckets.resize(max_level + 1);
  }
};

// Detection mask of one fault over the batch: outputs known in both machines and different.
static Word propagate(const Fault &fault, const std::vector<Value> &good, Scratch &scratch, Word used,
                      std::vector<std::pair<int, Word>> *seen = nullptr) {
  int run = ++scratch.current;
  Value stuck = fault.stuck ? Value{0, used} : Value{used, 0};
  int lowest = max_level + 1, highest = -1;
  for (const auto &place : fault.places) {
    int node = place.node;
    scratch.override_stamp[node] = run;
    if (scratch.scheduled[node] != run) {
      scratch.scheduled[node] = run;
      scratch.buckets[node_level[node]].push_back(node);
      lowest = std::min(lowest, node_level[node]);
      highest = std::max(highest, node_level[node]);
    }
  }
  Word detected = 0;
  Value inputs[16];
  for (int level = lowest; level <= max_level; level++) {
    auto &bucket = scratch.buckets[level];
    for (size_t position = 0; position < bucket.size(); position++) {
      int node = bucket[position];
      Value result;
      bool output_stuck = false;
      if (scratch.override_stamp[node] == run) {
        for (const auto &place : fault.places)
          if (place.node == node && place.pin < 0) output_stuck = true;
      }
      if (output_stuck) {
        result = stuck;
      } else if (node_source[node] != GATE) {
        result = good[node];
      } else {
        int start = fanin_start[node], end = fanin_start[node + 1];
        for (int index = start; index < end; index++) {
          int input = fanin[index];
          inputs[index - start] = scratch.stamp[input] == run ? scratch.value[input] : good[input];
        }
        if (scratch.override_stamp[node] == run)
          for (const auto &place : fault.places)
            if (place.node == node && place.pin >= 0) inputs[place.pin] = stuck;
        result = evaluate(node, inputs);
      }
      const Value &reference = good[node];
      if (result.zero == reference.zero && result.one == reference.one) continue;
      scratch.value[node] = result;
      scratch.stamp[node] = run;
      int kind = observed_kind[node];
      if (kind == 0 || kind == 1) {
        Word differ = (reference.one & result.zero) | (reference.zero & result.one);
        detected |= differ;
        if (seen && differ) seen->push_back({node, differ});
      }
      for (int index = fanout_start[node]; index < fanout_start[node + 1]; index++) {
        int user = fanout[index];
        if (scratch.scheduled[user] != run) {
          scratch.scheduled[user] = run;
          scratch.buckets[node_level[user]].push_back(user);
          highest = std::max(highest, node_level[user]);
        }
      }
    }
    bucket.clear();
    if (level >= highest) break;
  }
  return detected & used;
}

// Faults of the active set that the batch detects, with the first detecting pattern.
static std::vector<std::pair<int, int>> simulate_faults(const Batch &batch, std::vector<Scratch> &scratches) {
  std::vector<Value> good;
  simulate_good(batch, good);
  Word used = batch.size == 64 ? ~Word(0) : ((Word(1) << batch.size) - 1);
  std::vector<int> pending;
  for (size_t index = 0; index < faults.size(); index++)
    if (active[index]) pending.push_back(index);
  std::vector<int> first(pending.size(), -1);
  std::atomic<size_t> next(0);
  auto work = [&](int thread) {
    Scratch &scratch = scratches[thread];
    while (true) {
      size_t start = next.fetch_add(256);
      if (start >= pending.size()) break;
      size_t end = std::min(pending.size(), start + 256);
      for (size_t index = start; index < end; index++) {
        Word mask = propagate(faults[pending[index]], good, scratch, used);
        if (mask) first[index] = __builtin_ctzll(mask);
      }
    }
  };
  std::vector<std::thread> pool;
  for (int thread = 0; thread < threads; thread++) pool.emplace_back(work, thread);
  for (auto &thread : pool) thread.join();
  std::vector<std::pair<int, int>> found;
  for (size_t index = 0; index < pending.size(); index++)
    if (first[index] >= 0) found.push_back({pending[index], first[index]});
  return found;
}

static std::string random_pattern(std::mt19937_64 &random) {
  std::string pattern(input_count + load_count, '0');
  Word bits = 0;
  for (size_t position = 0; position < pattern.size(); position++) {
    if (position % 64 == 0) bits = random();
    pattern[position] = (bits >> (position % 64)) & 1 ? '1' : '0';
  }
  return pattern;
}

// COMMANDS
int main(int argc, char **argv) {
  if (argc < 2) {
    fprintf(stderr, "usage: faultsim MODEL [THREADS]\n");
    return 1;
  }
  if (argc > 2) threads = std::max(1, atoi(argv[2]));
  read_model(argv[1]);
  std::vector<Scratch> scratches(threads);
  std::ios::sync_with_stdio(false);
  std::string command;
  while (std::cin >> command) {
    if (command == "active") {
      int count;
      std::cin >> count;
      std::fill(active.begin(), active.end(), 0);
      for (int index = 0; index < count; index++) {
        int fault;
        std::cin >> fault;
        active[fault] = 1;
      }
      std::cout << "done" << std::endl;
    } else if (command == "random") {
      // Batches of 64 random patterns until one finds fewer than the given count of new faults.
      long limit, seed, least;
      std::cin >> limit >> seed >> least;
      std::mt19937_64 random(seed);
      int kept = 0;
      for (long total = 0; total < limit; total += 64) {
        Batch batch;
        batch.size = 64;
        for (int bit = 0; bit < 64; bit++) batch.patterns.push_back(random_pattern(random));
        auto found = simulate_faults(batch, scratches);
        std::vector<int> number(64, -1);
        for (auto &[fault, bit] : found) {
          active[fault] = 0;
          if (number[bit] < 0) {
            number[bit] = kept++;
            std::cout << "pattern " << batch.patterns[bit] << "\n";
          }
          std::cout << "detected " << fault << " " << number[bit] << "\n";
        }
        if ((long)found.size() < least) break;
      }
      std::cout << "done" << std::endl;
    } else if (command == "simulate" || command == "good") {
      int count;
      std::cin >> count;
      std::vector<std::string> patterns(count);
      for (auto &pattern : patterns) std::cin >> pattern;
      for (int start = 0; start < count; start += 64) {
        Batch batch;
        batch.size = std::min(64, count - start);
        batch.patterns.assign(patterns.begin() + start, patterns.begin() + start + batch.size);
        if (command == "simulate") {
          for (auto &[fault, bit] : simulate_faults(batch, scratches)) {
            active[fault] = 0;
            std::cout << "detected " << fault << " " << start + bit << "\n";
          }
        } else {
          std::vector<Value> good;
          simulate_good(batch, good);
          for (int bit = 0; bit < batch.size; bit++) {
            std::string line;
            for (int node = 0; node < node_count; node++) {
              if (observed_kind[node] != 0 && observed_kind[node] != 1) continue;
              Word mask = Word(1) << bit;
              line += good[node].one & mask ? '1' : (good[node].zero & mask ? '0' : 'X');
            }
            std::cout << "good " << line << "\n";
          }
        }
      }
      std::cout << "done" << std::endl;
    } else if (command == "observe") {
      // Observed nodes at which one pattern detects one fault
      int fault;
      Batch batch;
      batch.size = 1;
      batch.patterns.resize(1);
      std::cin >> fault >> batch.patterns[0];
      std::vector<Value> good;
      simulate_good(batch, good);
      std::vector<std::pair<int, Word>> seen;
      propagate(faults[fault], good, scratches[0], 1, &seen);
      for (auto &[node, mask] : seen) std::cout << "observed " << node << "\n";
      std::cout << "done" << std::endl;
    } else {
      fprintf(stderr, "FAIL unknown command %s\n", command.c_str());
      return 1;
    }
  }
  return 0;
}
