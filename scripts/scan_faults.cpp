#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fcntl.h>
#include <fstream>
#include <iostream>
#include <memory>
#include <spawn.h>
#include <sstream>
#include <string>
#include <sys/wait.h>
#include <thread>
#include <unistd.h>
#include <vector>

extern char **environ;

using Word = uint64_t;
static const Word ALL = ~Word(0);

[[noreturn]] static void die(const std::string &message) {
    std::cout << "error: " << message << std::endl;
    std::exit(2);
}

// MODEL
struct Cube {
    uint32_t care, value;
};

struct Function {
    int inputs;
    std::vector<Cube> on, off;
};

struct Gate {
    int function, output, level;
    std::vector<int> in;
};

struct Fault {
    int id, type, target, position, value;
};

enum Status { OPEN, DETECTED_RANDOM, DETECTED_SAT, NO_PATH, UNSAT, NOT_CONFIRMED, TIME_OUT, NOT_TRIED, UNSAT_HELD,
              UNSAT_REDUNDANT };
static const char *STATUS_CODE[] = {"XN", "DR", "DS", "UP", "US", "XS", "XT", "XN", "UH", "UR"};
static bool unsatisfiable(int status) { return status == UNSAT || status == UNSAT_HELD || status == UNSAT_REDUNDANT; }

struct Model {
    int nets = 0;
    std::vector<int> source;  // -1 driven by a gate, 0, 1, 2 unknown, 3 controlled
    std::vector<int> controls;
    std::vector<Function> functions;
    std::vector<Gate> gates;
    std::vector<int> driver;
    std::vector<std::vector<std::pair<int, int>>> fanout;
    std::vector<int> observed, guards;
    std::vector<char> is_observed, is_guard;
    std::vector<Fault> faults;
    int levels = 0;
};

static void expect(std::istream &in, const char *word) {
    std::string token;
    in >> token;
    if (token != word) die(std::string("model file: expected ") + word + ", read " + token);
}

static Model read_model(const std::string &path) {
    std::ifstream in(path);
    if (!in) die("cannot open " + path);
    Model model;
    int count;
    expect(in, "nets");
    in >> model.nets;
    model.source.assign(model.nets, -1);
    expect(in, "sources");
    in >> count;
    for (int index = 0; index < count; index++) {
        int net;
        std::string kind;
        in >> net >> kind;
        model.source[net] = kind == "0" ? 0 : kind == "1" ? 1 : kind == "X" ? 2 : kind == "C" ? 3 : -2;
        if (model.source[net] == -2) die("unknown source kind " + kind);
    }
    expect(in, "controls");
    in >> count;
    model.controls.resize(count);
    for (auto &net : model.controls) in >> net;
    expect(in, "functions");
    in >> count;
    model.functions.resize(count);
    for (auto &function : model.functions) {
        int on, off;
        in >> function.inputs >> on >> off;
        function.on.resize(on);
        function.off.resize(off);
        for (auto &cube : function.on) in >> cube.care >> cube.value;
        for (auto &cube : function.off) in >> cube.care >> cube.value;
        if (function.inputs > 8) die("function with more than 8 inputs");
    }
    expect(in, "gates");
    in >> count;
    model.gates.resize(count);
    model.driver.assign(model.nets, -1);
    model.fanout.resize(model.nets);
    std::vector<int> net_level(model.nets, 0);
    for (int index = 0; index < count; index++) {
        Gate &gate = model.gates[index];
        int inputs;
        in >> gate.function >> gate.output >> inputs;
        gate.in.resize(inputs);
        gate.level = 0;
        for (int position = 0; position < inputs; position++) {
            in >> gate.in[position];
            int net = gate.in[position];
            if (model.source[net] < 0 && model.driver[net] < 0) die("gates not in topological order");
            gate.level = std::max(gate.level, net_level[net] + 1);
            model.fanout[net].push_back({index, position});
        }
        if (model.driver[gate.output] >= 0 || model.source[gate.output] >= 0) die("net with two drivers");
        model.driver[gate.output] = index;
        net_level[gate.output] = gate.level;
        model.levels = std::max(model.levels, gate.level + 1);
    }
    expect(in, "observed");
    in >> count;
    model.observed.resize(count);
    model.is_observed.assign(model.nets, 0);
    for (auto &net : model.observed) {
        in >> net;
        model.is_observed[net] = 1;
    }
    expect(in, "guards");
    in >> count;
    model.guards.resize(count);
    model.is_guard.assign(model.nets, 0);
    for (auto &net : model.guards) {
        in >> net;
        model.is_guard[net] = 1;
    }
    expect(in, "faults");
    in >> count;
    model.faults.resize(count);
    for (auto &fault : model.faults) in >> fault.id >> fault.type >> fault.target >> fault.position >> fault.value;
    if (!in) die("model file truncated");
    return model;
}

// THREE-VALUED EVALUATION
// A value is a pair of planes: one (bit is 1) and zero (bit is 0); neither
// set is unknown. With every prime cube of the on-set and off-set, each cell
// is evaluated exactly in three values.
static inline void evaluate(const Function &function, const Word *one, const Word *zero, Word &out_one,
                            Word &out_zero) {
    Word result_one = 0, result_zero = 0;
    for (const Cube &cube : function.on) {
        Word term = ALL;
        for (int bit = 0; bit < function.inputs; bit++)
            if (cube.care >> bit & 1) term &= (cube.value >> bit & 1) ? one[bit] : zero[bit];
        result_one |= term;
    }
    for (const Cube &cube : function.off) {
        Word term = ALL;
        for (int bit = 0; bit < function.inputs; bit++)
            if (cube.care >> bit & 1) term &= (cube.value >> bit & 1) ? one[bit] : zero[bit];
        result_zero |= term;
    }
    out_one = result_one;
    out_zero = result_zero;
}

struct Values {
    std::vector<Word> one, zero;
};

static void good_simulation(const Model &model, const std::vector<Word> &control_values, Values &values) {
    values.one.assign(model.nets, 0);
    values.zero.assign(model.nets, 0);
    for (int net = 0; net < model.nets; net++) {
        if (model.source[net] == 0) values.zero[net] = ALL;
        if (model.source[net] == 1) values.one[net] = ALL;
    }
    for (size_t index = 0; index < model.controls.size(); index++) {
        values.one[model.controls[index]] = control_values[index];
        values.zero[model.controls[index]] = ~control_values[index];
    }
    Word one[8], zero[8];
    for (const Gate &gate : model.gates) {
        for (size_t position = 0; position < gate.in.size(); position++) {
            one[position] = values.one[gate.in[position]];
            zero[position] = values.zero[gate.in[position]];
        }
        evaluate(model.functions[gate.function], one, zero, values.one[gate.output], values.zero[gate.output]);
    }
}

// FAULT PROPAGATION
// Event-driven from the fault site in level order; only nets whose faulty
// value differs from the good one are stored.
struct Propagator {
    const Model &model;
    std::vector<Word> one, zero;
    std::vector<unsigned> net_stamp, gate_stamp;
    std::vector<std::vector<int>> buckets;
    std::vector<int> changed;
    unsigned stamp = 0;
    Word raw_detect = 0;

    explicit Propagator(const Model &model)
        : model(model), one(model.nets), zero(model.nets), net_stamp(model.nets, 0),
          gate_stamp(model.gates.size(), 0), buckets(model.levels + 1) {}

    void schedule(int net, int &low, int &high) {
        for (auto &[gate, position] : model.fanout[net]) {
            if (gate_stamp[gate] == stamp) continue;
            gate_stamp[gate] = stamp;
            int level = model.gates[gate].level;
            buckets[level].push_back(gate);
            low = std::min(low, level);
            high = std::max(high, level);
        }
    }

    void set(int net, Word value_one, Word value_zero, const Values &good, int &low, int &high) {
        if (value_one == good.one[net] && value_zero == good.zero[net]) return;
        net_stamp[net] = stamp;
        one[net] = value_one;
        zero[net] = value_zero;
        changed.push_back(net);
        schedule(net, low, high);
    }

    // Returns the patterns that detect the fault; a pattern that changes a
    // clock gate enable is vetoed because the capture clock itself may change.
    Word run(const Fault &fault, const Values &good, Word *veto_out = nullptr) {
        stamp++;
        changed.clear();
        int low = model.levels + 1, high = -1;
        Word in_one[8], in_zero[8];
        if (fault.type == 0) {
            set(fault.target, fault.value ? ALL : 0, fault.value ? 0 : ALL, good, low, high);
        } else if (fault.type == 1) {
            const Gate &gate = model.gates[fault.target];
            gate_stamp[fault.target] = stamp;
            for (size_t position = 0; position < gate.in.size(); position++) {
                in_one[position] = good.one[gate.in[position]];
                in_zero[position] = good.zero[gate.in[position]];
            }
            in_one[fault.position] = fault.value ? ALL : 0;
            in_zero[fault.position] = fault.value ? 0 : ALL;
            Word out_one, out_zero;
            evaluate(model.functions[gate.function], in_one, in_zero, out_one, out_zero);
            set(gate.output, out_one, out_zero, good, low, high);
        } else {
            return 0;
        }
        for (int level = low; level <= high; level++) {
            for (size_t index = 0; index < buckets[level].size(); index++) {
                int gate_index = buckets[level][index];
                const Gate &gate = model.gates[gate_index];
                for (size_t position = 0; position < gate.in.size(); position++) {
                    int net = gate.in[position];
                    bool faulty = net_stamp[net] == stamp;
                    in_one[position] = faulty ? one[net] : good.one[net];
                    in_zero[position] = faulty ? zero[net] : good.zero[net];
                }
                if (fault.type == 1 && gate_index == fault.target) {
                    in_one[fault.position] = fault.value ? ALL : 0;
                    in_zero[fault.position] = fault.value ? 0 : ALL;
                }
                Word out_one, out_zero;
                evaluate(model.functions[gate.function], in_one, in_zero, out_one, out_zero);
                set(gate.output, out_one, out_zero, good, low, high);
            }
            buckets[level].clear();
        }
        Word detect = 0, veto = 0;
        for (int net : changed) {
            if (model.is_observed[net]) detect |= (good.one[net] & zero[net]) | (good.zero[net] & one[net]);
            if (model.is_guard[net]) veto |= (good.one[net] ^ one[net]) | (good.zero[net] ^ zero[net]);
        }
        if (veto_out) *veto_out = veto;
        raw_detect = detect;
        return detect & ~veto;
    }

    bool faulty_value(int net, Word &value_one, Word &value_zero) const {
        if (net_stamp[net] != stamp) return false;
        value_one = one[net];
        value_zero = zero[net];
        return true;
    }
};

// RANDOM NUMBERS
static uint64_t next_random(uint64_t &state) {
    uint64_t value = (state += 0x9E3779B97F4A7C15ULL);
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ULL;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBULL;
    return value ^ (value >> 31);
}

// STRUCTURE
// A fault is untestable by structure when its site reaches no observed net.
static std::vector<char> observable_nets(const Model &model) {
    std::vector<char> reach(model.nets, 0);
    for (int net : model.observed) reach[net] = 1;
    for (int index = int(model.gates.size()) - 1; index >= 0; index--) {
        const Gate &gate = model.gates[index];
        if (!reach[gate.output]) continue;
        for (int net : gate.in) reach[net] = 1;
    }
    return reach;
}

// SAT
// The fault's fanout cone in a good and a faulty copy, the fanin of both in
// the good copy, unknown sources as free variables, and a difference
// required at one observed net of the cone.
struct SatBuilder {
    const Model &model;
    std::vector<int> good_var, faulty_var;
    std::vector<unsigned> good_stamp, faulty_stamp, gate_stamp;
    unsigned stamp = 0;
    int variables = 0;
    bool free_held = false;
    std::vector<std::vector<int>> clauses;

    explicit SatBuilder(const Model &model)
        : model(model), good_var(model.nets), faulty_var(model.nets), good_stamp(model.nets, 0),
          faulty_stamp(model.nets, 0), gate_stamp(model.gates.size(), 0) {}

    void add_function(const Function &function, const std::vector<int> &inputs, int output) {
        for (const Cube &cube : function.on) {
            std::vector<int> clause;
            for (int bit = 0; bit < function.inputs; bit++)
                if (cube.care >> bit & 1) clause.push_back((cube.value >> bit & 1) ? -inputs[bit] : inputs[bit]);
            clause.push_back(output);
            clauses.push_back(clause);
        }
        for (const Cube &cube : function.off) {
            std::vector<int> clause;
            for (int bit = 0; bit < function.inputs; bit++)
                if (cube.care >> bit & 1) clause.push_back((cube.value >> bit & 1) ? -inputs[bit] : inputs[bit]);
            clause.push_back(-output);
            clauses.push_back(clause);
        }
    }

    int good(int net) {
        if (good_stamp[net] == stamp) return good_var[net];
        good_stamp[net] = stamp;
        good_var[net] = ++variables;
        std::vector<int> stack = {net};
        // Fanin in the good copy, iteratively to keep the stack small.
        while (!stack.empty()) {
            int current = stack.back();
            stack.pop_back();
            int source = model.source[current];
            if ((source == 0 || source == 1) && !free_held)
                clauses.push_back({source ? good_var[current] : -good_var[current]});
            int gate_index = model.driver[current];
            if (gate_index < 0) continue;
            const Gate &gate = model.gates[gate_index];
            std::vector<int> inputs;
            for (int input : gate.in) {
                if (good_stamp[input] != stamp) {
                    good_stamp[input] = stamp;
                    good_var[input] = ++variables;
                    stack.push_back(input);
                }
                inputs.push_back(good_var[input]);
            }
            add_function(model.functions[gate.function], inputs, good_var[current]);
        }
        return good_var[net];
    }

    // Returns false when the cone holds no observed net.
    bool build(const Fault &fault, std::vector<int> &observed_pairs) {
        stamp++;
        variables = 0;
        clauses.clear();
        observed_pairs.clear();
        std::vector<int> cone_gates;
        int site = fault.type == 0 ? fault.target : model.gates[fault.target].output;

        // Fanout cone in level order; gate indices are topological.
        std::vector<int> frontier = {site};
        faulty_stamp[site] = stamp;
        for (size_t index = 0; index < frontier.size(); index++) {
            for (auto &[gate, position] : model.fanout[frontier[index]]) {
                if (gate_stamp[gate] == stamp) continue;
                gate_stamp[gate] = stamp;
                cone_gates.push_back(gate);
                int output = model.gates[gate].output;
                if (faulty_stamp[output] != stamp) {
                    faulty_stamp[output] = stamp;
                    frontier.push_back(output);
                }
            }
        }
        std::sort(cone_gates.begin(), cone_gates.end());
        bool any = false;
        for (int net : frontier) any |= model.is_observed[net] != 0;
        if (!any) return false;

        for (int net : frontier) faulty_var[net] = ++variables;
        int constant = ++variables;
        clauses.push_back({fault.value ? constant : -constant});
        if (fault.type == 0) {
            clauses.push_back({fault.value ? faulty_var[site] : -faulty_var[site]});
            good(site);
        } else {
            const Gate &gate = model.gates[fault.target];
            std::vector<int> inputs;
            for (size_t position = 0; position < gate.in.size(); position++)
                inputs.push_back(int(position) == fault.position ? constant : good(gate.in[position]));
            add_function(model.functions[gate.function], inputs, faulty_var[site]);
            good(site);
        }
        for (int gate_index : cone_gates) {
            const Gate &gate = model.gates[gate_index];
            if (fault.type == 1 && gate_index == fault.target) continue;
            std::vector<int> inputs;
            for (int net : gate.in) inputs.push_back(faulty_stamp[net] == stamp ? faulty_var[net] : good(net));
            add_function(model.functions[gate.function], inputs, faulty_var[gate.output]);
            good(gate.output);
        }
        std::vector<int> difference;
        for (int net : frontier) {
            if (!model.is_observed[net]) continue;
            int g = good(net), f = faulty_var[net], d = ++variables;
            clauses.push_back({-d, g, f});
            clauses.push_back({-d, -g, -f});
            difference.push_back(d);
            observed_pairs.push_back(net);
        }
        clauses.push_back(difference);
        return true;
    }

    void write(const std::string &path) const {
        FILE *out = fopen(path.c_str(), "w");
        if (!out) die("cannot write " + path);
        fprintf(out, "p cnf %d %zu\n", variables, clauses.size());
        for (const auto &clause : clauses) {
            for (int literal : clause) fprintf(out, "%d ", literal);
            fprintf(out, "0\n");
        }
        fclose(out);
    }
};

enum SatResult { SAT_TRUE, SAT_FALSE, SAT_TIME_OUT };

static SatResult run_solver(const std::string &cnf, const std::string &output, int seconds,
                            std::vector<int> &model_values) {
    std::string limit = std::to_string(seconds);
    const char *argv[] = {"timeout", "-s", "KILL", limit.c_str(), "yices-sat", "-m", cnf.c_str(), nullptr};
    posix_spawn_file_actions_t actions;
    posix_spawn_file_actions_init(&actions);
    posix_spawn_file_actions_addopen(&actions, 1, output.c_str(), O_WRONLY | O_CREAT | O_TRUNC, 0644);
    pid_t pid;
    if (posix_spawnp(&pid, "timeout", &actions, nullptr, const_cast<char **>(argv), environ) != 0)
        die("cannot start timeout yices-sat");
    posix_spawn_file_actions_destroy(&actions);
    int status = 0;
    if (waitpid(pid, &status, 0) < 0) die("waitpid failed");
    int code = WIFEXITED(status) ? WEXITSTATUS(status) : 128 + WTERMSIG(status);
    if (code == 124 || code == 137) return SAT_TIME_OUT;
    if (code != 0) die("yices-sat exited with " + std::to_string(code) + " on " + cnf);
    std::ifstream in(output);
    std::string answer;
    in >> answer;
    if (answer == "unsat") return SAT_FALSE;
    if (answer != "sat") die("yices-sat answered '" + answer + "' on " + cnf);
    int literal;
    while (in >> literal) {
        if (literal == 0) continue;
        int variable = std::abs(literal);
        if (variable >= int(model_values.size())) model_values.resize(variable + 1, 0);
        model_values[variable] = literal > 0 ? 1 : -1;
    }
    return SAT_TRUE;
}

// RUN
struct Options {
    int threads = 4, random_words = 64, sat_timeout = 10, atpg_seconds = 240, check_words = 16;
    bool plant_unsat = false;
    uint64_t seed = 1;
    std::string scratch = "/tmp";
};

static double seconds_since(std::chrono::steady_clock::time_point start) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

struct Pattern {
    std::vector<char> bits;
    std::string origin;
};

static std::vector<char> pattern_bits(const std::vector<Word> &word, int bit) {
    std::vector<char> bits(word.size());
    for (size_t index = 0; index < word.size(); index++) bits[index] = char(word[index] >> bit & 1);
    return bits;
}

// Simulates one word against every open fault in parallel. Returns, per
// fault index, the first detecting bit or -1.
static void simulate_word(const Model &model, const std::vector<Word> &controls, std::vector<int> &open,
                          std::vector<int> &status, std::vector<int> &first_bit, int new_status, int threads,
                          std::vector<std::unique_ptr<Propagator>> &propagators, std::vector<char> *binary = nullptr) {
    Values good;
    good_simulation(model, controls, good);
    if (binary)
        for (int net = 0; net < model.nets; net++) (*binary)[net] |= (good.one[net] | good.zero[net]) != 0;
    for (int net : model.guards)
        if (good.one[net] != ALL) die("a clock gate enable is not 1 in the capture cycle, net " + std::to_string(net));
    std::atomic<size_t> next{0};
    std::vector<std::thread> workers;
    for (int thread = 0; thread < threads; thread++) {
        workers.emplace_back([&, thread]() {
            Propagator &propagator = *propagators[thread];
            while (true) {
                size_t index = next.fetch_add(256);
                if (index >= open.size()) break;
                size_t end = std::min(open.size(), index + 256);
                for (size_t item = index; item < end; item++) {
                    int fault = open[item];
                    Word detect = propagator.run(model.faults[fault], good);
                    if (detect) {
                        status[fault] = new_status;
                        first_bit[fault] = __builtin_ctzll(detect);
                    }
                }
            }
        });
    }
    for (auto &worker : workers) worker.join();
    std::vector<int> remaining;
    for (int fault : open)
        if (status[fault] != new_status) remaining.push_back(fault);
    open.swap(remaining);
}

static int run(const std::string &model_path, const std::string &work, const Options &options) {
    auto start = std::chrono::steady_clock::now();
    Model model = read_model(model_path);
    int fault_count = int(model.faults.size());
    std::vector<int> status(fault_count, OPEN), first_bit(fault_count, -1), pattern_of(fault_count, -1);
    std::vector<Pattern> patterns;
    std::cout << "phase model: " << model.nets << " nets, " << model.gates.size() << " gates, " << model.levels
              << " levels, " << model.controls.size() << " controlled inputs, " << fault_count << " faults"
              << std::endl;

    // Structure first.
    std::vector<char> reach = observable_nets(model);
    std::vector<int> open;
    int no_path = 0;
    for (int fault = 0; fault < fault_count; fault++) {
        const Fault &entry = model.faults[fault];
        int site = entry.type == 0 ? entry.target : entry.type == 1 ? model.gates[entry.target].output : -1;
        if (site < 0 || !reach[site]) {
            status[fault] = NO_PATH;
            no_path++;
        } else {
            open.push_back(fault);
        }
    }
    std::cout << "phase structure: " << no_path << " faults without a path to an observed net" << std::endl;

    std::vector<std::unique_ptr<Propagator>> propagators;
    for (int thread = 0; thread < options.threads; thread++)
        propagators.emplace_back(new Propagator(model));

    // RANDOM PATTERNS
    uint64_t state = options.seed;
    std::vector<char> binary(model.nets, 0);
    int random_applied = 0, random_kept = 0;
    int quiet_words = 0;
    for (int word = 0; word < options.random_words && !open.empty(); word++) {
        std::vector<Word> controls(model.controls.size());
        for (auto &value : controls) value = next_random(state);
        size_t before = open.size();
        std::vector<int> previously_open = open;
        simulate_word(model, controls, open, status, first_bit, DETECTED_RANDOM, options.threads, propagators,
                      &binary);
        random_applied += 64;
        std::vector<int> kept_index(64, -1);
        for (int fault : previously_open) {
            if (status[fault] != DETECTED_RANDOM || pattern_of[fault] >= 0) continue;
            int bit = first_bit[fault];
            if (kept_index[bit] < 0) {
                kept_index[bit] = int(patterns.size());
                patterns.push_back({pattern_bits(controls, bit), "random " + std::to_string(word * 64 + bit)});
                random_kept++;
            }
            pattern_of[fault] = kept_index[bit];
        }
        size_t found = before - open.size();
        std::cout << "progress random word " << word << ": " << found << " detected, " << open.size() << " open, "
                  << int(seconds_since(start)) << " s" << std::endl;
        quiet_words = found ? 0 : quiet_words + 1;
        if (quiet_words >= 4) break;
    }
    double random_seconds = seconds_since(start);

    // SAT PATTERNS
    // Faults whose site had a binary good value in some random pattern go
    // first, since a site that stayed unknown is seldom detectable.
    auto atpg_start = std::chrono::steady_clock::now();
    std::vector<int> targets;
    for (int pass = 0; pass < 2; pass++)
        for (int fault : open) {
            const Fault &entry = model.faults[fault];
            int site = entry.type == 0 ? entry.target : model.gates[entry.target].output;
            if (binary[site] == (pass == 0)) targets.push_back(fault);
        }
    int sat_calls = 0, sat_kept = 0, sat_unsat = 0, sat_time_out = 0, sat_not_confirmed = 0, sat_site_unknown = 0;
    for (int fault : open) {
        const Fault &entry = model.faults[fault];
        int site = entry.type == 0 ? entry.target : model.gates[entry.target].output;
        sat_site_unknown += !binary[site];
    }
    size_t cursor = 0;
    std::vector<std::vector<char>> pending_bits;
    std::vector<int> pending_fault;
    std::vector<char> attempted(fault_count, 0);
    auto deadline_passed = [&]() { return seconds_since(atpg_start) > options.atpg_seconds; };

    // Packs up to 64 SAT patterns into a word and simulates it against every
    // open fault with unknown sources unknown. A target is confirmed only if
    // this simulation detects it.
    auto flush = [&]() {
        if (pending_bits.empty()) return;
        int slots = int(pending_bits.size());
        std::vector<Word> controls(model.controls.size(), 0);
        for (int slot = 0; slot < 64; slot++) {
            const std::vector<char> &bits = pending_bits[slot < slots ? slot : 0];
            for (size_t control = 0; control < controls.size(); control++)
                if (bits[control]) controls[control] |= Word(1) << slot;
        }
        std::vector<int> previously_open = open;
        simulate_word(model, controls, open, status, first_bit, DETECTED_SAT, 1, propagators);
        std::vector<int> kept_index(64, -1);
        for (int fault : previously_open) {
            if (status[fault] != DETECTED_SAT || pattern_of[fault] >= 0) continue;
            int bit = first_bit[fault] >= slots ? 0 : first_bit[fault];
            if (kept_index[bit] < 0) {
                kept_index[bit] = int(patterns.size());
                patterns.push_back({pattern_bits(controls, bit), "sat " + std::to_string(model.faults[pending_fault[bit]].id)});
                sat_kept++;
            }
            pattern_of[fault] = kept_index[bit];
        }
        for (int fault : pending_fault)
            if (status[fault] != DETECTED_SAT) {
                status[fault] = NOT_CONFIRMED;
                sat_not_confirmed++;
            }
        pending_bits.clear();
        pending_fault.clear();
    };

    // Rounds of 64 targets: the solver calls of a round run in parallel, and
    // their results are taken in target order, so that the pattern set does
    // not depend on which thread finishes first.
    struct Answer {
        SatResult result;
        std::vector<char> bits;
    };
    std::vector<SatBuilder> builders;
    builders.reserve(options.threads);
    for (int thread = 0; thread < options.threads; thread++) builders.emplace_back(model);
    while (!deadline_passed()) {
        std::vector<int> round;
        while (cursor < targets.size() && round.size() < 64) {
            int fault_index = targets[cursor++];
            if (status[fault_index] == OPEN) round.push_back(fault_index);
        }
        if (round.empty()) break;
        std::vector<Answer> answers(round.size());
        std::atomic<size_t> next{0};
        std::vector<std::thread> workers;
        for (int thread = 0; thread < options.threads; thread++) {
            workers.emplace_back([&, thread]() {
                SatBuilder &builder = builders[thread];
                std::string cnf = options.scratch + "/fault_" + std::to_string(thread) + ".cnf";
                std::string answer = options.scratch + "/fault_" + std::to_string(thread) + ".out";
                std::vector<int> observed_pairs, values;
                while (true) {
                    size_t slot = next.fetch_add(1);
                    if (slot >= round.size()) break;
                    const Fault &fault = model.faults[round[slot]];
                    if (!builder.build(fault, observed_pairs)) die("fault with a path has no observed net in its cone");
                    builder.write(cnf);
                    values.assign(builder.variables + 1, 0);
                    answers[slot].result = run_solver(cnf, answer, options.sat_timeout, values);
                    if (answers[slot].result != SAT_TRUE) continue;

                    // Controlled inputs outside the formula take random values.
                    uint64_t fill = options.seed * 1000003ULL + uint64_t(fault.id);
                    std::vector<char> &bits = answers[slot].bits;
                    bits.assign(model.controls.size(), 0);
                    for (size_t control = 0; control < model.controls.size(); control++) {
                        int net = model.controls[control];
                        if (builder.good_stamp[net] == builder.stamp && values[builder.good_var[net]] != 0)
                            bits[control] = values[builder.good_var[net]] > 0;
                        else
                            bits[control] = next_random(fill) & 1;
                    }
                }
            });
        }
        for (auto &worker : workers) worker.join();

        std::vector<int> unsatisfiable;
        for (size_t slot = 0; slot < round.size(); slot++) {
            int fault_index = round[slot];
            attempted[fault_index] = 1;
            sat_calls++;
            if (answers[slot].result == SAT_FALSE) {
                status[fault_index] = UNSAT;
                sat_unsat++;
                unsatisfiable.push_back(fault_index);
            } else if (answers[slot].result == SAT_TIME_OUT) {
                status[fault_index] = TIME_OUT;
                sat_time_out++;
            } else {
                pending_bits.push_back(answers[slot].bits);
                pending_fault.push_back(fault_index);
            }
        }
        if (!unsatisfiable.empty()) {
            std::sort(unsatisfiable.begin(), unsatisfiable.end());
            std::vector<int> remaining;
            for (int other : open)
                if (!std::binary_search(unsatisfiable.begin(), unsatisfiable.end(), other)) remaining.push_back(other);
            open.swap(remaining);
        }
        flush();
        if (sat_calls % 1024 < 64)
            std::cout << "progress sat " << sat_calls << " calls, " << cursor << " of " << targets.size() << ", "
                  << open.size() << " open, " << int(seconds_since(start)) << " s" << std::endl;
    }
    for (int fault = 0; fault < fault_count; fault++)
        if (status[fault] == OPEN) status[fault] = NOT_TRIED;
    double atpg_seconds = seconds_since(atpg_start);

    // HELD INPUTS
    // An unsatisfiable fault is solved again with the held inputs free: if
    // that is satisfiable, only the test-mode settings block it.
    std::vector<int> unsat_faults;
    for (int fault = 0; fault < fault_count; fault++)
        if (status[fault] == UNSAT) unsat_faults.push_back(fault);
    auto split_start = std::chrono::steady_clock::now();
    std::atomic<size_t> split_next{0};
    std::vector<std::thread> splitters;
    for (int thread = 0; thread < options.threads; thread++) {
        splitters.emplace_back([&, thread]() {
            SatBuilder builder(model);
            builder.free_held = true;
            std::string cnf = options.scratch + "/held_" + std::to_string(thread) + ".cnf";
            std::string answer = options.scratch + "/held_" + std::to_string(thread) + ".out";
            std::vector<int> observed_pairs, values;
            while (true) {
                size_t index = split_next.fetch_add(1);
                if (index >= unsat_faults.size() || seconds_since(split_start) > options.atpg_seconds) break;
                int fault = unsat_faults[index];
                builder.build(model.faults[fault], observed_pairs);
                builder.write(cnf);
                values.assign(builder.variables + 1, 0);
                SatResult result = run_solver(cnf, answer, options.sat_timeout, values);
                if (result == SAT_TRUE) status[fault] = UNSAT_HELD;
                if (result == SAT_FALSE) status[fault] = UNSAT_REDUNDANT;
            }
        });
    }
    for (auto &splitter : splitters) splitter.join();
    double split_seconds = seconds_since(split_start);

    // UNSATISFIABLE CHECK
    // A fault proved untestable with unknown sources free must stay
    // undetected when those sources take random binary values.
    if (options.plant_unsat)
        for (int fault = 0; fault < fault_count; fault++)
            if (status[fault] == DETECTED_RANDOM) {
                std::cout << "planted: fault " << model.faults[fault].id << " marked unsatisfiable" << std::endl;
                status[fault] = UNSAT;
                break;
            }
    Model free_model = model;
    for (int net = 0; net < free_model.nets; net++)
        if (free_model.source[net] == 2) {
            free_model.source[net] = 3;
            free_model.controls.push_back(net);
        }
    Propagator checker(free_model);
    int checked = 0;
    for (int word = 0; word < options.check_words; word++) {
        std::vector<Word> controls(free_model.controls.size());
        for (auto &value : controls) value = next_random(state);
        Values good;
        good_simulation(free_model, controls, good);
        for (int fault = 0; fault < fault_count; fault++) {
            if (!unsatisfiable(status[fault])) continue;
            checked += word == 0;
            checker.run(free_model.faults[fault], good);
            if (checker.raw_detect)
                die("fault " + std::to_string(model.faults[fault].id) +
                    " is unsatisfiable but a pattern with binary unknown sources detects it");
        }
    }
    std::cout << "phase check: " << checked << " unsatisfiable faults, " << options.check_words * 64
              << " patterns with random unknown sources, none detected" << std::endl;

    // OUTPUT
    std::ofstream status_out(work + "/status.txt");
    for (int fault = 0; fault < fault_count; fault++)
        status_out << model.faults[fault].id << " " << STATUS_CODE[status[fault]] << " " << pattern_of[fault] << "\n";
    std::ofstream pattern_out(work + "/patterns.txt");
    for (const Pattern &pattern : patterns) {
        std::string bits(pattern.bits.size(), '0');
        for (size_t index = 0; index < bits.size(); index++) bits[index] = pattern.bits[index] ? '1' : '0';
        std::string origin = pattern.origin;
        std::replace(origin.begin(), origin.end(), ' ', '_');
        pattern_out << origin << " " << bits << "\n";
    }
    std::ofstream summary(work + "/summary.txt");
    summary << "random patterns applied " << random_applied << " (seed " << options.seed << "), kept "
            << random_kept << ", " << int(random_seconds) << " s\n";
    summary << "SAT calls " << sat_calls << " (" << sat_unsat << " unsatisfiable, " << sat_time_out << " timed out, "
            << sat_not_confirmed << " not confirmed), SAT patterns kept " << sat_kept << ", " << int(atpg_seconds)
            << " s (bound " << options.atpg_seconds << " s, " << options.sat_timeout << " s per call, "
            << options.threads << " threads)\n";
    summary << "unsatisfiable faults solved again with held inputs free " << unsat_faults.size() << ", "
            << int(split_seconds) << " s\n";
    summary << "open after random patterns " << targets.size() << ", of which " << sat_site_unknown
            << " with a fault site unknown in every random pattern (tried last)\n";
    summary << "patterns " << patterns.size() << "\n";
    summary << "unsatisfiable faults simulated with random binary unknown sources: " << checked << " faults, "
            << options.check_words * 64 << " patterns, none detected\n";
    std::cout << "phase done: " << patterns.size() << " patterns, " << int(seconds_since(start)) << " s" << std::endl;
    return 0;
}

// EVALUATE
// Prints the three-valued value of every observed net for each fault and
// pattern, using the same propagation as the detection.
static int evaluate_mode(const std::string &model_path, const std::string &pattern_path,
                         const std::string &fault_path, const std::string &output_path) {
    Model model = read_model(model_path);
    std::vector<std::string> patterns;
    {
        std::ifstream in(pattern_path);
        std::string line;
        while (in >> line) {
            if (line.size() != model.controls.size()) die("pattern length differs from the controls");
            patterns.push_back(line);
        }
    }
    if (patterns.size() > 64) die("at most 64 patterns");
    std::vector<int> fault_ids;
    {
        std::ifstream in(fault_path);
        int id;
        while (in >> id) fault_ids.push_back(id);
    }
    std::vector<Word> controls(model.controls.size(), 0);
    for (size_t bit = 0; bit < patterns.size(); bit++)
        for (size_t control = 0; control < controls.size(); control++)
            if (patterns[bit][control] == '1') controls[control] |= Word(1) << bit;
    Values good;
    good_simulation(model, controls, good);
    Propagator propagator(model);
    std::ofstream out(output_path);
    for (int id : fault_ids) {
        bool faulty = id >= 0;
        Word veto = 0;
        if (faulty) {
            auto found = std::find_if(model.faults.begin(), model.faults.end(),
                                      [id](const Fault &fault) { return fault.id == id; });
            if (found == model.faults.end()) die("no fault " + std::to_string(id));
            propagator.run(*found, good, &veto);
        }
        for (size_t bit = 0; bit < patterns.size(); bit++) {
            std::string values;
            for (int net : model.observed) {
                Word one = good.one[net], zero = good.zero[net];
                if (faulty) propagator.faulty_value(net, one, zero);
                values += (one >> bit & 1) ? '1' : (zero >> bit & 1) ? '0' : 'X';
            }
            if (veto >> bit & 1) std::fill(values.begin(), values.end(), 'X');
            out << id << " " << bit << " " << values << "\n";
        }
    }
    return 0;
}

int main(int argc, char **argv) {
    if (argc >= 4 && std::string(argv[1]) == "run") {
        Options options;
        for (int index = 4; index + 1 < argc; index += 2) {
            std::string key = argv[index], value = argv[index + 1];
            if (key == "--threads") options.threads = std::stoi(value);
            else if (key == "--seed") options.seed = std::stoull(value);
            else if (key == "--random-words") options.random_words = std::stoi(value);
            else if (key == "--sat-timeout") options.sat_timeout = std::stoi(value);
            else if (key == "--atpg-seconds") options.atpg_seconds = std::stoi(value);
            else if (key == "--scratch") options.scratch = value;
            else if (key == "--check-words") options.check_words = std::stoi(value);
            else if (key == "--plant-unsat") options.plant_unsat = value == "1";
            else die("unknown option " + key);
        }
        return run(argv[2], argv[3], options);
    }
    if (argc == 6 && std::string(argv[1]) == "evaluate") return evaluate_mode(argv[2], argv[3], argv[4], argv[5]);
    std::cerr << "usage: scan_faults_sim run MODEL WORK [options] | evaluate MODEL PATTERNS FAULTS OUTPUT\n";
    return 2;
}
