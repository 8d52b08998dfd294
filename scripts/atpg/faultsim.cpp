// -----------------------------------------------------------------------------
// faultsim.cpp    64-pattern three-valued good and fault simulator
// -----------------------------------------------------------------------------

#include <algorithm>
#include <atomic>
#include <cstdint>
#include <thread>
#include <vector>

typedef uint64_t word;

// A value is a pair (hi, lo): hi set where the net can be 1, lo where it can
// be 0. Both set is X.
struct Value {
    word hi, lo;
};

enum { OP_IN, OP_AND, OP_OR, OP_XOR, OP_NOT, OP_CONST0, OP_CONST1 };

static const word ALL = ~(word)0;

// -----------------------------------------------------------------------------
// Circuit
// -----------------------------------------------------------------------------

struct Scratch {
    std::vector<Value> faulty;
    std::vector<uint32_t> net_stamp;
    std::vector<uint32_t> gate_stamp;
    std::vector<std::vector<int>> buckets;
    std::vector<int> touched;
    uint32_t stamp = 0;
};

struct Circuit {
    int nets, gates, levels;
    std::vector<int> gate_program, gate_output, gate_level, in_start, in_nets;
    std::vector<int> program_start, program_ops;
    std::vector<int> fan_start, fan_gate;
    std::vector<int> observe_start, observe_code_index;
    std::vector<int64_t> observe_codes;
    std::vector<char> guard;
    std::vector<Value> good;
    std::vector<Scratch> scratch;
    int threads;
};

static inline Value eval_program(const Circuit &c, int gate, const Value *inputs) {
    Value stack[16];
    int top = 0;
    const int *op = &c.program_ops[c.program_start[c.gate_program[gate]]];
    const int *end = &c.program_ops[c.program_start[c.gate_program[gate] + 1]];
    for (; op < end; op += 2) {
        switch (op[0]) {
        case OP_IN: stack[top++] = inputs[op[1]]; break;
        case OP_CONST0: stack[top++] = Value{0, ALL}; break;
        case OP_CONST1: stack[top++] = Value{ALL, 0}; break;
        case OP_NOT: { Value a = stack[top - 1]; stack[top - 1] = Value{a.lo, a.hi}; break; }
        case OP_AND: { Value b = stack[--top], a = stack[top - 1];
                       stack[top - 1] = Value{a.hi & b.hi, a.lo | b.lo}; break; }
        case OP_OR:  { Value b = stack[--top], a = stack[top - 1];
                       stack[top - 1] = Value{a.hi | b.hi, a.lo & b.lo}; break; }
        case OP_XOR: { Value b = stack[--top], a = stack[top - 1];
                       stack[top - 1] = Value{(a.hi & b.lo) | (a.lo & b.hi),
                                              (a.hi & b.hi) | (a.lo & b.lo)}; break; }
        }
    }
    return stack[0];
}

extern "C" {

void *fs_create(int nets, int gates, const int *gate_program, const int *gate_output,
                const int *gate_level, const int *in_start, const int *in_nets,
                int programs, const int *program_start, const int *program_ops, int threads) {
    Circuit *c = new Circuit;
    c->nets = nets;
    c->gates = gates;
    c->threads = threads;
    c->gate_program.assign(gate_program, gate_program + gates);
    c->gate_output.assign(gate_output, gate_output + gates);
    c->gate_level.assign(gate_level, gate_level + gates);
    c->in_start.assign(in_start, in_start + gates + 1);
    c->in_nets.assign(in_nets, in_nets + in_start[gates]);
    c->program_start.assign(program_start, program_start + programs + 1);
    c->program_ops.assign(program_ops, program_ops + program_start[programs]);
    c->levels = 0;
    for (int g = 0; g < gates; g++) c->levels = std::max(c->levels, gate_level[g] + 1);

    // Fanout of every net
    std::vector<int> count(nets + 1, 0);
    for (int i = 0; i < in_start[gates]; i++) count[in_nets[i] + 1]++;
    for (int n = 0; n < nets; n++) count[n + 1] += count[n];
    c->fan_start = count;
    c->fan_gate.assign(in_start[gates], 0);
    std::vector<int> fill(count.begin(), count.end() - 1);
    for (int g = 0; g < gates; g++)
        for (int i = in_start[g]; i < in_start[g + 1]; i++) c->fan_gate[fill[in_nets[i]]++] = g;

    c->good.assign(nets, Value{ALL, ALL});
    c->guard.assign(nets, 0);
    c->observe_start.assign(nets + 1, 0);
    c->scratch.resize(threads);
    for (auto &s : c->scratch) {
        s.faulty.assign(nets, Value{ALL, ALL});
        s.net_stamp.assign(nets, 0);
        s.gate_stamp.assign(gates, 0);
        s.buckets.resize(c->levels + 1);
    }
    return c;
}

void fs_destroy(void *handle) { delete (Circuit *)handle; }

// Observation points: a net may carry several, each with its order code
void fs_set_observe(void *handle, int count, const int *nets, const int64_t *codes) {
    Circuit &c = *(Circuit *)handle;
    std::vector<int> per(c.nets + 1, 0);
    for (int i = 0; i < count; i++) per[nets[i] + 1]++;
    for (int n = 0; n < c.nets; n++) per[n + 1] += per[n];
    c.observe_start = per;
    c.observe_codes.assign(count, 0);
    std::vector<int> fill(per.begin(), per.end() - 1);
    for (int i = 0; i < count; i++) c.observe_codes[fill[nets[i]]++] = codes[i];
}

void fs_set_guard(void *handle, int count, const int *nets) {
    Circuit &c = *(Circuit *)handle;
    std::fill(c.guard.begin(), c.guard.end(), 0);
    for (int i = 0; i < count; i++) c.guard[nets[i]] = 1;
}

// Sources are given as (net, hi, lo); every other undriven net is X
void fs_good(void *handle, int count, const int *nets, const word *hi, const word *lo) {
    Circuit &c = *(Circuit *)handle;
    std::fill(c.good.begin(), c.good.end(), Value{ALL, ALL});
    for (int i = 0; i < count; i++) c.good[nets[i]] = Value{hi[i], lo[i]};
    Value inputs[16];
    for (int g = 0; g < c.gates; g++) {
        int k = 0;
        for (int i = c.in_start[g]; i < c.in_start[g + 1]; i++) inputs[k++] = c.good[c.in_nets[i]];
        c.good[c.gate_output[g]] = eval_program(c, g, inputs);
    }
}

void fs_get(void *handle, int count, const int *nets, word *hi, word *lo) {
    Circuit &c = *(Circuit *)handle;
    for (int i = 0; i < count; i++) {
        hi[i] = c.good[nets[i]].hi;
        lo[i] = c.good[nets[i]].lo;
    }
}


}  // extern "C"

// -----------------------------------------------------------------------------
// Fault propagation
// -----------------------------------------------------------------------------

// Fault kinds: 0 stem (a = net), 1 branch (a = gate, b = input index)
static void simulate_fault(Circuit &c, Scratch &s, int kind, int a, int b, int stuck, word valid,
                           word &detected, int &first_bit, int64_t &first_code,
                           bool propagate_only = false) {
    detected = 0;
    first_bit = -1;
    first_code = 0;
    s.stamp++;
    if (s.stamp == 0) {
        std::fill(s.net_stamp.begin(), s.net_stamp.end(), 0);
        std::fill(s.gate_stamp.begin(), s.gate_stamp.end(), 0);
        s.stamp = 1;
    }
    s.touched.clear();
    Value forced = stuck ? Value{ALL, 0} : Value{0, ALL};
    int min_level = c.levels, max_level = -1;

    auto set_net = [&](int net, Value v) {
        s.faulty[net] = v;
        s.net_stamp[net] = s.stamp;
        s.touched.push_back(net);
        for (int i = c.fan_start[net]; i < c.fan_start[net + 1]; i++) {
            int g = c.fan_gate[i];
            if (s.gate_stamp[g] != s.stamp) {
                s.gate_stamp[g] = s.stamp;
                int level = c.gate_level[g];
                s.buckets[level].push_back(g);
                min_level = std::min(min_level, level);
                max_level = std::max(max_level, level);
            }
        }
    };
    auto value_of = [&](int net) -> Value {
        return s.net_stamp[net] == s.stamp ? s.faulty[net] : c.good[net];
    };

    Value inputs[16];
    if (kind == 0) {
        Value g = c.good[a];
        if (((g.hi ^ forced.hi) | (g.lo ^ forced.lo)) == 0) return;
        set_net(a, forced);
    } else {
        int k = 0;
        for (int i = c.in_start[a]; i < c.in_start[a + 1]; i++) inputs[k++] = c.good[c.in_nets[i]];
        inputs[b] = forced;
        Value v = eval_program(c, a, inputs);
        Value g = c.good[c.gate_output[a]];
        if (((g.hi ^ v.hi) | (g.lo ^ v.lo)) == 0) return;
        s.gate_stamp[a] = s.stamp;
        set_net(c.gate_output[a], v);
    }

    for (int level = min_level; level <= max_level; level++) {
        auto &bucket = s.buckets[level];
        for (size_t j = 0; j < bucket.size(); j++) {
            int g = bucket[j];
            int k = 0;
            for (int i = c.in_start[g]; i < c.in_start[g + 1]; i++) inputs[k++] = value_of(c.in_nets[i]);
            if (kind == 1 && g == a) inputs[b] = forced;
            Value v = eval_program(c, g, inputs);
            Value good = c.good[c.gate_output[g]];
            if ((good.hi ^ v.hi) | (good.lo ^ v.lo)) set_net(c.gate_output[g], v);
        }
        bucket.clear();
    }

    if (propagate_only) return;

    // A difference at a guard net voids those patterns
    word masked = 0;
    for (int net : s.touched) {
        if (!c.guard[net]) continue;
        Value f = s.faulty[net], g = c.good[net];
        masked |= (f.hi ^ g.hi) | (f.lo ^ g.lo);
    }
    word usable = valid & ~masked;
    for (int net : s.touched) {
        if (c.observe_start[net] == c.observe_start[net + 1]) continue;
        Value f = s.faulty[net], g = c.good[net];
        word diff = ((g.hi & ~g.lo & f.lo & ~f.hi) | (g.lo & ~g.hi & f.hi & ~f.lo)) & usable;
        if (!diff) continue;
        detected |= diff;
        int bit = __builtin_ctzll(diff);
        for (int i = c.observe_start[net]; i < c.observe_start[net + 1]; i++) {
            int64_t code = c.observe_codes[i];
            if (first_bit < 0 || bit < first_bit || (bit == first_bit && code < first_code)) {
                first_bit = bit;
                first_code = code;
            }
        }
    }
}

extern "C" {

void fs_faults(void *handle, int count, const int *kind, const int *a, const int *b,
               const int *stuck, word valid, word *detected, int *first_bit, int64_t *first_code) {
    Circuit &c = *(Circuit *)handle;
    int threads = std::max(1, std::min(c.threads, count / 64 + 1));
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++) {
        pool.emplace_back([&, t]() {
            Scratch &s = c.scratch[t];
            for (int i = t; i < count; i += threads)
                simulate_fault(c, s, kind[i], a[i], b[i], stuck[i], valid, detected[i],
                               first_bit[i], first_code[i]);
        });
    }
    for (auto &thread : pool) thread.join();
}


// Faulty values of every net that the fault changes; returns their count, or
// -1 when more than room
int fs_fault_values(void *handle, int kind, int a, int b, int stuck, int room, int *nets,
                    word *hi, word *lo) {
    Circuit &c = *(Circuit *)handle;
    Scratch &s = c.scratch[0];
    word detected;
    int first_bit;
    int64_t first_code;
    simulate_fault(c, s, kind, a, b, stuck, ALL, detected, first_bit, first_code, true);
    if ((int)s.touched.size() > room) return -1;
    for (size_t i = 0; i < s.touched.size(); i++) {
        nets[i] = s.touched[i];
        hi[i] = s.faulty[s.touched[i]].hi;
        lo[i] = s.faulty[s.touched[i]].lo;
    }
    return (int)s.touched.size();
}

}  // extern "C"

// -----------------------------------------------------------------------------
// Chain test: the flush loads and their unloads, cycle by cycle
// -----------------------------------------------------------------------------

struct ShiftSetup {
    int flops, sources, clock_ports, chains, shift, loads;
    const int *q, *next, *clock, *reset, *scd, *sce, *d, *always_d;
    const int *source_nets;
    const word *source_hi, *source_lo;
    const int *clock_nets, *scan_in, *scan_out, *lengths;
    const char *load_data, *good;
};

struct Injection {
    int pin;
    word mask, one, zero;
};

static const Value CODE_VALUE[3] = {{0, ALL}, {ALL, 0}, {ALL, ALL}};

static inline Value force(Value v, word mask, word one, word zero) {
    return Value{(v.hi & ~mask) | one, (v.lo & ~mask) | zero};
}

static inline Value bit_value(char c) {
    if (c == '0') return Value{0, ALL};
    if (c == '1') return Value{ALL, 0};
    return Value{ALL, ALL};
}

static inline uint8_t code_of(Value v) {
    bool one = (v.hi & 1) && !(v.lo & 1), zero = (v.lo & 1) && !(v.hi & 1);
    return one ? 1 : zero ? 0 : 2;
}

static inline bool same(Value a, Value b) { return a.hi == b.hi && a.lo == b.lo; }

static inline Value clock_edge(Value low, Value high, Value next, Value old, Value reset) {
    word edge = (low.lo & ~low.hi) & (high.hi & ~high.lo);
    word still = (low.hi & ~low.lo) | (high.lo & ~high.hi);
    word unknown = ~(edge | still);
    Value merged{old.hi | next.hi, old.lo | next.lo};
    Value now{(next.hi & edge) | (old.hi & still) | (merged.hi & unknown),
              (next.lo & edge) | (old.lo & still) | (merged.lo & unknown)};
    word cleared = reset.lo & ~reset.hi, maybe = reset.lo & reset.hi;
    now.hi &= ~cleared;
    now.lo |= cleared | maybe;
    return now;
}

// Shared tables of one chain-test run
struct ShiftTables {
    int cycles;
    std::vector<int> driver, sce_start, sce_flop, next_flop, pin_flop;
    std::vector<char> clock_cone, base;
    std::vector<int> cone_nets, cone_index;

    // Good machine per cycle
    std::vector<uint8_t> low, high, state;
};

static void mark_fanin(const Circuit &c, const ShiftTables &t, std::vector<char> &mark,
                       std::vector<int> &stack) {
    while (!stack.empty()) {
        int g = stack.back();
        stack.pop_back();
        for (int i = c.in_start[g]; i < c.in_start[g + 1]; i++) {
            int source = t.driver[c.in_nets[i]];
            if (source >= 0 && !mark[source]) { mark[source] = 1; stack.push_back(source); }
        }
    }
}

static void cycle_sources(const ShiftSetup &p, int cycle, std::vector<Value> &value) {
    int j = cycle % p.shift;
    const char *load = p.load_data + (size_t)(cycle / p.shift) * p.chains * p.shift;
    for (int i = 0; i < p.sources; i++) value[p.source_nets[i]] = Value{p.source_hi[i], p.source_lo[i]};
    for (int i = 0; i < p.clock_ports; i++) value[p.clock_nets[i]] = Value{0, ALL};
    for (int n = 0; n < p.chains; n++) value[p.scan_in[n]] = bit_value(load[n * p.shift + j]);
}

static void good_shift(const Circuit &c, const ShiftSetup &p, ShiftTables &t, char *good_out) {
    size_t nets = c.nets, cones = t.cone_nets.size();
    t.low.assign((size_t)t.cycles * nets, 2);
    t.high.assign((size_t)t.cycles * cones, 2);
    t.state.assign((size_t)(t.cycles + 1) * p.flops, 2);
    std::vector<Value> value(nets, Value{ALL, ALL});
    std::vector<Value> state(p.flops, Value{ALL, ALL}), clock_low(p.flops);
    Value inputs[16];
    auto evaluate = [&](int g) {
        int k = 0;
        for (int i = c.in_start[g]; i < c.in_start[g + 1]; i++) inputs[k++] = value[c.in_nets[i]];
        value[c.gate_output[g]] = eval_program(c, g, inputs);
    };

    for (int cycle = 0; cycle < t.cycles; cycle++) {
        cycle_sources(p, cycle, value);
        for (int f = 0; f < p.flops; f++) value[p.q[f]] = state[f];
        for (int g = 0; g < c.gates; g++) evaluate(g);
        uint8_t *low = &t.low[(size_t)cycle * nets];
        for (size_t n = 0; n < nets; n++) low[n] = code_of(value[n]);

        if (good_out && cycle >= p.shift) {
            int j = cycle % p.shift;
            char *window = good_out + (size_t)(cycle / p.shift - 1) * p.chains * p.shift;
            for (int n = 0; n < p.chains; n++)
                if (j < p.lengths[n]) window[n * p.shift + j] = "01X"[low[p.scan_out[n]]];
        }

        for (int f = 0; f < p.flops; f++) clock_low[f] = value[p.clock[f]];
        for (int i = 0; i < p.clock_ports; i++) value[p.clock_nets[i]] = Value{ALL, 0};
        for (int g = 0; g < c.gates; g++)
            if (t.clock_cone[g]) evaluate(g);
        uint8_t *high = &t.high[(size_t)cycle * cones];
        for (size_t i = 0; i < cones; i++) high[i] = code_of(value[t.cone_nets[i]]);

        uint8_t *next_state = &t.state[(size_t)(cycle + 1) * p.flops];
        for (int f = 0; f < p.flops; f++) {
            state[f] = clock_edge(clock_low[f], value[p.clock[f]], value[p.next[f]], state[f],
                                  value[p.reset[f]]);
            next_state[f] = code_of(state[f]);
        }
    }
}

// Up to 64 faults, one per lane, as differences from the good machine. A D
// cone is evaluated only for flops whose scan enable a fault of the group
// reaches, because every other flop takes SCD in shift.
static void shift_group(const Circuit &c, const ShiftSetup &p, const ShiftTables &t, int count,
                        const int *kind, const int *a, const int *b, const int *stuck,
                        const word *initial_hi, const word *initial_lo,
                        int *first_cycle, int *first_chain, int *detected) {
    size_t nets = c.nets, cones = t.cone_nets.size();
    std::vector<int> stem(nets, -1), branch(c.gates, -1);
    std::vector<std::vector<Injection>> branch_lists;
    std::vector<int> stem_nets, branch_gates;
    std::vector<Value> stem_force;
    std::vector<word> stem_mask;
    std::vector<char> affected(p.flops, 0);
    for (int f = 0; f < p.flops; f++) affected[f] = (char)p.always_d[f];

    // Injection and the flops whose scan enable a fault reaches
    std::vector<char> seen(c.gates, 0);
    std::vector<int> touched, nets_left;
    for (int i = 0; i < count; i++) {
        word lane = (word)1 << i;
        word one = stuck[i] ? lane : 0, zero = stuck[i] ? 0 : lane;
        if (kind[i] == 0) {
            if (stem[a[i]] < 0) {
                stem[a[i]] = (int)stem_force.size();
                stem_force.push_back(Value{0, 0});
                stem_mask.push_back(0);
                stem_nets.push_back(a[i]);
            }
            int k = stem[a[i]];
            stem_mask[k] |= lane;
            stem_force[k].hi |= one;
            stem_force[k].lo |= zero;
            nets_left.push_back(a[i]);
        } else {
            if (branch[a[i]] < 0) {
                branch[a[i]] = (int)branch_lists.size();
                branch_lists.emplace_back();
                branch_gates.push_back(a[i]);
            }
            auto &list = branch_lists[branch[a[i]]];
            bool merged = false;
            for (auto &item : list)
                if (item.pin == b[i]) { item.mask |= lane; item.one |= one; item.zero |= zero; merged = true; }
            if (!merged) list.push_back(Injection{b[i], lane, one, zero});
            if (t.next_flop[a[i]] >= 0) affected[t.next_flop[a[i]]] = 1;
            nets_left.push_back(c.gate_output[a[i]]);
        }
        while (!nets_left.empty()) {
            int net = nets_left.back();
            nets_left.pop_back();
            for (int j = t.sce_start[net]; j < t.sce_start[net + 1]; j++) affected[t.sce_flop[j]] = 1;
            for (int j = c.fan_start[net]; j < c.fan_start[net + 1]; j++) {
                int g = c.fan_gate[j];
                if (seen[g]) continue;
                seen[g] = 1;
                touched.push_back(g);
                nets_left.push_back(c.gate_output[g]);
            }
        }
        for (int g : touched) seen[g] = 0;
        touched.clear();
    }
    std::vector<char> relevant(t.base);
    std::vector<int> stack;
    for (int f = 0; f < p.flops; f++) {
        if (!affected[f]) continue;
        int g = t.driver[p.d[f]];
        if (g >= 0 && !relevant[g]) { relevant[g] = 1; stack.push_back(g); }
    }
    mark_fanin(c, t, relevant, stack);

    // Faulty values
    std::vector<Value> low_value(nets), high_value(nets);
    std::vector<uint32_t> low_stamp(nets, 0), high_stamp(nets, 0), gate_stamp(c.gates, 0);
    std::vector<int> low_touched, high_touched, update;
    std::vector<std::vector<int>> buckets(c.levels + 1);
    std::vector<Value> state(p.flops);
    std::vector<char> differs(p.flops, 0), queued(p.flops, 0);
    std::vector<int> differing;
    for (int f = 0; f < p.flops; f++) {
        state[f] = Value{initial_hi[f], initial_lo[f]};
        if (!same(state[f], CODE_VALUE[t.state[f]])) { differs[f] = 1; differing.push_back(f); }
    }
    word live = count == 64 ? ALL : (((word)1 << count) - 1);
    word failed = 0;
    for (int i = 0; i < count; i++) first_cycle[i] = -1, detected[i] = 0;
    uint32_t stamp = 0, round = 0;
    int min_level, max_level;
    bool high_phase;
    const uint8_t *good_low = nullptr, *good_high = nullptr;

    auto low_of = [&](int net) -> Value {
        return low_stamp[net] == stamp ? low_value[net] : CODE_VALUE[good_low[net]];
    };
    auto high_of = [&](int net) -> Value {
        if (high_stamp[net] == stamp) return high_value[net];
        int k = t.cone_index[net];
        return k >= 0 ? CODE_VALUE[good_high[k]] : low_of(net);
    };
    auto good_of = [&](int net) -> Value {
        if (high_phase) {
            int k = t.cone_index[net];
            if (k >= 0) return CODE_VALUE[good_high[k]];
        }
        return CODE_VALUE[good_low[net]];
    };
    auto schedule = [&](int g) {
        if (!relevant[g] || gate_stamp[g] == round) return;
        if (high_phase && !t.clock_cone[g]) return;
        gate_stamp[g] = round;
        int level = c.gate_level[g];
        buckets[level].push_back(g);
        min_level = std::min(min_level, level);
        max_level = std::max(max_level, level);
    };
    auto set_net = [&](int net, Value v) {
        auto &value = high_phase ? high_value : low_value;
        auto &stamps = high_phase ? high_stamp : low_stamp;
        if (stamps[net] != stamp) {
            if (same(v, good_of(net))) return;
            stamps[net] = stamp;
            (high_phase ? high_touched : low_touched).push_back(net);
        }
        value[net] = v;
        for (int i = c.fan_start[net]; i < c.fan_start[net + 1]; i++) schedule(c.fan_gate[i]);
    };
    auto with_stem = [&](int net, Value v) {
        int k = stem[net];
        return k >= 0 ? force(v, stem_mask[k], stem_force[k].hi, stem_force[k].lo) : v;
    };
    auto propagate = [&]() {
        Value inputs[16];
        for (int level = min_level; level <= max_level; level++) {
            auto &bucket = buckets[level];
            for (size_t j = 0; j < bucket.size(); j++) {
                int g = bucket[j];
                int k = 0;
                for (int i = c.in_start[g]; i < c.in_start[g + 1]; i++)
                    inputs[k++] = high_phase ? high_of(c.in_nets[i]) : low_of(c.in_nets[i]);
                if (branch[g] >= 0)
                    for (auto &item : branch_lists[branch[g]])
                        inputs[item.pin] = force(inputs[item.pin], item.mask, item.one, item.zero);
                int out = c.gate_output[g];
                set_net(out, with_stem(out, eval_program(c, g, inputs)));
            }
            bucket.clear();
        }
    };

    for (int cycle = 0; cycle < t.cycles; cycle++) {
        bool unload = cycle >= p.shift;
        int j = cycle % p.shift;
        const char *expect = p.good + (size_t)(unload ? cycle / p.shift - 1 : 0) * p.chains * p.shift;
        good_low = &t.low[(size_t)cycle * nets];
        good_high = &t.high[(size_t)cycle * cones];
        const uint8_t *good_now = &t.state[(size_t)cycle * p.flops];
        const uint8_t *good_next = good_now + p.flops;

        // Clocks low
        stamp++;
        round++;
        high_phase = false;
        min_level = c.levels;
        max_level = -1;
        low_touched.clear();
        high_touched.clear();
        for (int f : differing) set_net(p.q[f], with_stem(p.q[f], state[f]));
        for (int net : stem_nets)
            if (low_stamp[net] != stamp) set_net(net, with_stem(net, CODE_VALUE[good_low[net]]));
        for (int g : branch_gates) schedule(g);
        propagate();

        // Strobe before the shift edge
        // A lane is credited only for a known opposite value, but its strobe
        // is the first one that is wrong or X, where the simulation of the
        // netlist with unknown power-up states will fail.
        if (unload) {
            for (int n = 0; n < p.chains; n++) {
                if (j >= p.lengths[n]) continue;
                Value v = low_of(p.scan_out[n]);
                char expected = expect[n * p.shift + j];
                if (expected != '0' && expected != '1') continue;
                word wrong = (expected == '1' ? (v.lo & ~v.hi) : (v.hi & ~v.lo)) & live;
                word first = (wrong | (v.hi & v.lo)) & ~failed & (count == 64 ? ALL : (((word)1 << count) - 1));
                failed |= first;
                while (first) {
                    int lane = __builtin_ctzll(first);
                    first &= first - 1;
                    first_cycle[lane] = cycle - p.shift;
                    first_chain[lane] = n;
                }
                while (wrong) {
                    int lane = __builtin_ctzll(wrong);
                    wrong &= wrong - 1;
                    detected[lane] = 1;
                    live &= ~((word)1 << lane);
                }
            }
            if (!live) break;
        }

        // Clocks high
        round++;
        high_phase = true;
        min_level = c.levels;
        max_level = -1;
        for (int net : stem_nets)
            if (t.cone_index[net] >= 0) set_net(net, with_stem(net, CODE_VALUE[good_high[t.cone_index[net]]]));
        for (int g : branch_gates) schedule(g);
        for (int net : low_touched)
            for (int i = c.fan_start[net]; i < c.fan_start[net + 1]; i++) schedule(c.fan_gate[i]);
        propagate();

        // Shift edge and reset
        update.clear();
        for (int f : differing) { queued[f] = 1; update.push_back(f); }
        for (auto *list : {&low_touched, &high_touched})
            for (int net : *list) {
                int f = t.pin_flop[net];
                if (f >= 0 && !queued[f]) { queued[f] = 1; update.push_back(f); }
            }
        differing.clear();
        for (int f : update) {
            queued[f] = 0;
            Value old = differs[f] ? state[f] : CODE_VALUE[good_now[f]];
            state[f] = clock_edge(low_of(p.clock[f]), high_of(p.clock[f]), low_of(p.next[f]),
                                  old, low_of(p.reset[f]));
            differs[f] = !same(state[f], CODE_VALUE[good_next[f]]);
            if (differs[f]) differing.push_back(f);
        }
        std::sort(differing.begin(), differing.end());
    }
}

extern "C" {

// Returns 0, or -1 when the good machine's strobes are requested and faults
// given, or fewer than two loads are given
int fs_shift(void *handle, int flops, const int *q, const int *next, const int *clock,
             const int *reset, const int *scd, const int *sce, const int *d, const int *always_d,
             int sources, const int *source_nets, const word *source_hi, const word *source_lo,
             int clock_ports, const int *clock_nets, int chains, const int *scan_in,
             const int *scan_out, const int *lengths, int shift, int loads,
             const char *load_data, const char *good, char *good_out,
             const word *initial_hi, const word *initial_lo, int count, const int *kind,
             const int *a, const int *b, const int *stuck, int *first_cycle, int *first_chain,
             int *detected) {
    Circuit &c = *(Circuit *)handle;
    if (good_out && count) return -1;
    if (loads < 2) return -1;
    ShiftSetup p{flops, sources, clock_ports, chains, shift, loads, q, next, clock, reset, scd,
                 sce, d, always_d, source_nets, source_hi, source_lo, clock_nets, scan_in,
                 scan_out, lengths, load_data, good};
    ShiftTables t;
    t.cycles = loads * shift;
    t.driver.assign(c.nets, -1);
    for (int g = 0; g < c.gates; g++) t.driver[c.gate_output[g]] = g;
    t.sce_start.assign(c.nets + 1, 0);
    t.sce_flop.assign(flops, 0);
    t.next_flop.assign(c.gates, -1);
    t.pin_flop.assign(c.nets, -1);
    for (int f = 0; f < flops; f++) t.sce_start[sce[f] + 1]++;
    for (int n = 0; n < c.nets; n++) t.sce_start[n + 1] += t.sce_start[n];
    std::vector<int> fill(t.sce_start.begin(), t.sce_start.end() - 1);
    for (int f = 0; f < flops; f++) {
        t.sce_flop[fill[sce[f]]++] = f;
        t.next_flop[t.driver[next[f]]] = f;
        t.pin_flop[next[f]] = t.pin_flop[clock[f]] = t.pin_flop[reset[f]] = f;
    }

    // Clock cone
    t.clock_cone.assign(c.gates, 0);
    t.cone_index.assign(c.nets, -1);
    std::vector<int> nets(clock_nets, clock_nets + clock_ports);
    for (int net : nets) {
        t.cone_index[net] = (int)t.cone_nets.size();
        t.cone_nets.push_back(net);
    }
    while (!nets.empty()) {
        int net = nets.back();
        nets.pop_back();
        for (int j = c.fan_start[net]; j < c.fan_start[net + 1]; j++) {
            int g = c.fan_gate[j];
            if (t.clock_cone[g]) continue;
            t.clock_cone[g] = 1;
            int out = c.gate_output[g];
            t.cone_index[out] = (int)t.cone_nets.size();
            t.cone_nets.push_back(out);
            nets.push_back(out);
        }
    }

    // Gates every group may evaluate
    t.base.assign(c.gates, 0);
    std::vector<int> stack;
    auto from_net = [&](int net) {
        int g = t.driver[net];
        if (g >= 0 && !t.base[g]) { t.base[g] = 1; stack.push_back(g); }
    };
    for (int f = 0; f < flops; f++) {
        t.base[t.driver[next[f]]] = 1;
        from_net(scd[f]);
        from_net(sce[f]);
        from_net(clock[f]);
        from_net(reset[f]);
        if (always_d[f]) from_net(d[f]);
    }
    for (int n = 0; n < chains; n++) from_net(scan_out[n]);
    mark_fanin(c, t, t.base, stack);

    good_shift(c, p, t, good_out);
    if (good_out) return 0;

    int groups = (count + 63) / 64;
    int threads = std::max(1, std::min(c.threads, groups));
    std::atomic<int> taken(0);
    std::vector<std::thread> pool;
    for (int w = 0; w < threads; w++) {
        pool.emplace_back([&]() {
            for (int group = taken++; group < groups; group = taken++) {
                int start = group * 64, size = std::min(64, count - start);
                shift_group(c, p, t, size, kind + start, a + start, b + start, stuck + start,
                            initial_hi + (size_t)group * flops, initial_lo + (size_t)group * flops,
                            first_cycle + start, first_chain + start, detected + start);
            }
        });
    }
    for (auto &thread : pool) thread.join();
    return 0;
}

}  // extern "C"
