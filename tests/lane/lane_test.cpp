// Lane unit test against the C model

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <vector>

#include "verilated.h"
#include "Vlane.h"
#include "Vlane___024root.h"

extern "C" {
#include "stc_fixed.h"
}

namespace {

const int USERS = 8;
const int ENTRIES = 44;
const int VECTOR_SPACING = 72;
const int FRAME_CLOCKS = USERS * VECTOR_SPACING;
const int LOOP_LATENCY = 15;
const int SYMBOL_LATENCY_LIMIT = 120;
const int SYMBOL_SPREAD_LIMIT = 36;
const int16_t INIT_DIAG = 0x2000;
const int MAX_ERRORS = 10;
const long IDLE_TIMEOUT = 8 * FRAME_CLOCKS;

// Reproducible random numbers
struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(seed * 0x9e3779b97f4a7c15ull + 1) {}
    uint64_t next() {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state;
    }
    int below(int n) { return (int)(next() % (uint64_t)n); }
    double uniform() { return (double)(next() >> 11) / 9007199254740992.0; }
    double gauss() {
        double sum = 0;
        for (int i = 0; i < 12; i++) sum += uniform();
        return sum - 6.0;
    }
};

// One vector as the scheduler sends it
struct Vector {
    int user = 0;
    bool mac = false;
    bool emit = false;
    bool update = false;
    bool init = false;
    bool pilot = false;
    int pilot_value = 0;
    int k = 6;
    cplx16 taps[8] = {};
};

struct Expected {
    long cycle;
    int user;
    uint32_t data;
};

struct Job {
    bool pending = false;
    int k = 0;
    cplx16 a[8];
    cplx16 xi;
    cplx16 S_old[36];
    cplx16 S[36];
    cplx16 h[8];
    cplx16 s;
};

int16_t clip16(double x) {
    if (x > 32767) return 32767;
    if (x < -32768) return -32768;
    return (int16_t)x;
}

uint32_t entry_word(const user_state &state, int e) {
    return cplx_pack(e < 36 ? state.S[e] : state.v[e - 36]);
}

class Bench {
  public:
    Bench(VerilatedContext *context) : top(context) {}

    Vlane top;
    user_state model[USERS];
    Job job[USERS];
    std::deque<Expected> expected;
    long cycle = 0;
    int errors = 0;

    // Figures
    long latency_min = 1 << 30, latency_max = 0;
    long busy_length_min = 1 << 30, busy_length_max = 0, busy_margin_min = 1 << 30;
    long symbols = 0, erasures = 0, updates = 0, inits = 0;
    long stalls = 0, weight_slot_stalls = 0, stalls_frame = 0, stalls_frame_max = 0;
    bool loop_seen = false;
    bool loop_reported = false;
    int rot_errors = 0;
    int read_pending[2] = {-1, -1};
    bool counting = true;

    long busy_rise[USERS];
    long last_vector[USERS];

    void fail(const char *what) {
        errors++;
        if (errors <= MAX_ERRORS) std::printf("lane_test: FAIL at clock %ld: %s\n", cycle, what);
    }

    void reset() {
        std::memset(model, 0, sizeof(model));
        for (int v = 0; v < USERS; v++) {
            busy_rise[v] = -1;
            last_vector[v] = -1;
        }
        top.clk = 0;
        top.rst_n = 0;
        top.scan_en = 0;
        top.vec_valid = 0;
        top.dbg_req = 0;
        top.init_diag = (uint16_t)INIT_DIAG;
        top.eval();
        for (int i = 0; i < 4; i++) {
            top.clk = 1;
            top.eval();
            top.clk = 0;
            top.eval();
        }
        top.rst_n = 1;
        top.eval();
    }

    // One clock: inputs are already set; check what the lane shows, then the rising edge
    void clock() {
        top.clk = 0;
        top.eval();
        observe();
        top.clk = 1;
        top.eval();
        cycle++;
        top.vec_valid = 0;
    }

    void observe() {
        Vlane___024root *root = top.rootp;

        // Stalls: an issued access with no free port
        if (counting && root->lane__DOT__issue_valid && !root->lane__DOT__issue_grant) {
            stalls++;
            stalls_frame++;
            if (root->lane__DOT__issue_update) weight_slot_stalls++;
        }

        // Job to the rotation engine against the model's a and xi
        if (root->lane__DOT__job_valid && root->lane__DOT__job_ready) {
            int v = root->lane__DOT__job_user;
            if (!job[v].pending) {
                fail("job for a user with no update");
            } else {
                for (int i = 0; i < 8; i++) {
                    if (root->lane__DOT__job_a[i] != cplx_pack(job[v].a[i])) {
                        char text[96];
                        std::snprintf(text, sizeof(text), "user %d a_%d %08x, model %08x", v, i + 1,
                                      (unsigned)root->lane__DOT__job_a[i], (unsigned)cplx_pack(job[v].a[i]));
                        fail(text);
                    }
                }
                if (root->lane__DOT__job_xi != cplx_pack(job[v].xi)) fail("xi differs from the model");
                if ((int)root->lane__DOT__job_k != job[v].k) fail("job k differs from the vector's");
                job[v].pending = false;
            }
        }

        // Rotation reads: the word two clocks later is the factor before the update
        if (read_pending[1] >= 0) {
            int v = read_pending[1] / 64;
            int e = read_pending[1] % 64;
            if (root->lane__DOT__rd_data != cplx_pack(job[v].S_old[e]) && rot_errors++ < 3) {
                char text[96];
                std::snprintf(text, sizeof(text), "rotation reads user %d entry %d as %08x, bank holds %08x", v, e,
                              (unsigned)root->lane__DOT__rd_data, (unsigned)cplx_pack(job[v].S_old[e]));
                fail(text);
            }
        }
        read_pending[1] = read_pending[0];
        read_pending[0] = -1;
        if (root->lane__DOT__rd_valid) {
            int addr = root->lane__DOT__rd_addr;
            int e = 2 * (addr % 22) + root->lane__DOT__rd_bank;
            if (addr / 22 >= USERS || e >= 36) fail("rotation read outside the factor entries");
            else read_pending[0] = 64 * (addr / 22) + e;
        }

        // Rotation write-backs against the model's new factor
        if (root->lane__DOT__wr_valid) {
            int addr = root->lane__DOT__wr_addr;
            int v = addr / 22;
            int e = 2 * (addr % 22) + root->lane__DOT__wr_bank;
            if (v >= USERS || e >= 36) {
                fail("rotation write-back outside the factor entries");
            } else if (root->lane__DOT__wr_data != cplx_pack(job[v].S[e]) && rot_errors++ < 3) {
                char text[96];
                std::snprintf(text, sizeof(text), "rotation writes user %d entry %d %08x, model %08x", v, e,
                              (unsigned)root->lane__DOT__wr_data, (unsigned)cplx_pack(job[v].S[e]));
                fail(text);
            }
        }

        // Weight-update job against the model's gain column and scalar
        if (root->lane__DOT__upd_valid && root->lane__DOT__upd_ready) {
            int v = root->lane__DOT__upd_user;
            bool same = root->lane__DOT__upd_s == cplx_pack(job[v].s);
            for (int k = 0; k < 8; k++) same = same && root->lane__DOT__upd_h[k] == cplx_pack(job[v].h[k]);
            if (!same && rot_errors++ < 3) {
                char text[96];
                std::snprintf(text, sizeof(text), "weight-update job of user %d differs from the model (s %08x, model %08x)",
                              v, (unsigned)root->lane__DOT__upd_s, (unsigned)cplx_pack(job[v].s));
                fail(text);
            }
        }

        // Symbols in order, each against the model
        if (top.sym_valid) {
            if (expected.empty()) {
                fail("symbol with no vector");
            } else {
                Expected e = expected.front();
                expected.pop_front();
                long latency = cycle - e.cycle;
                if (latency < latency_min) latency_min = latency;
                if (latency > latency_max) latency_max = latency;
                if ((int)top.sym_user != e.user || top.sym_data != e.data) {
                    char text[96];
                    std::snprintf(text, sizeof(text), "symbol user %d %08x, model user %d %08x", (int)top.sym_user,
                                  (unsigned)top.sym_data, e.user, (unsigned)e.data);
                    fail(text);
                }
                symbols++;
                if (e.data == 0) erasures++;
            }
        }
        if (!expected.empty() && cycle - expected.front().cycle > SYMBOL_LATENCY_LIMIT) {
            fail("symbol later than 120 clocks");
            expected.pop_front();
        }

        // Busy from the clock after the vector to the last write
        for (int v = 0; v < USERS; v++) {
            bool busy = (top.user_busy >> v) & 1;
            if (busy && busy_rise[v] < 0) {
                busy_rise[v] = cycle;
                if (cycle - 1 != last_vector[v]) fail("user_busy rose other than after its vector");
            } else if (!busy && busy_rise[v] >= 0) {
                long length = cycle - busy_rise[v];
                if (length < busy_length_min) busy_length_min = length;
                if (length > busy_length_max) busy_length_max = length;
                long margin = last_vector[v] + FRAME_CLOCKS - cycle;
                if (margin < busy_margin_min) busy_margin_min = margin;
                busy_rise[v] = -1;
            }
        }

        // Loop latency as the lane measures it
        if (top.loop_lat_last != 0) {
            loop_seen = true;
            if (!loop_reported && (top.loop_lat_last != LOOP_LATENCY || top.loop_lat_max != LOOP_LATENCY)) {
                fail("loop latency is not 15 clocks");
                loop_reported = true;
            }
        }
    }

    // Send a vector now and run the model on it
    void send(const Vector &vector) {
        int v = vector.user;
        uint32_t data = 0;
        last_vector[v] = cycle;
        if (vector.init) {
            user_init(&model[v], INIT_DIAG);
            inits++;
        } else if (vector.mac) {
            cplx16 y, a[8], xi, h[8], s;
            mac_step(&model[v], vector.taps, vector.pilot, vector.pilot_value, &y, a, &xi);
            if (vector.emit) data = cplx_pack(y);
            if (vector.update) {
                std::memcpy(job[v].a, a, sizeof(a));
                job[v].xi = xi;
                job[v].pending = true;
                job[v].k = vector.k;
                std::memcpy(job[v].S_old, model[v].S, sizeof(job[v].S_old));
                rot_update(model[v].S, a, xi, vector.k, h, &s);
                weight_update(model[v].v, h, s);
                std::memcpy(job[v].S, model[v].S, sizeof(job[v].S));
                std::memcpy(job[v].h, h, sizeof(h));
                job[v].s = s;
                updates++;
            }
        }
        expected.push_back({cycle, v, data});

        top.vec_valid = 1;
        top.vec_user = v;
        top.vec_mac = vector.mac;
        top.vec_emit = vector.emit;
        top.vec_update = vector.update;
        top.vec_init = vector.init;
        top.vec_pilot = vector.pilot;
        top.vec_pilot_value = vector.pilot_value;
        top.vec_k = vector.k;
        for (int t = 0; t < 8; t++) top.vec_taps[t] = cplx_pack(vector.taps[t]);
    }

    bool wait_idle() {
        long start = cycle;
        while (!(top.lane_idle && expected.empty())) {
            if (cycle - start > IDLE_TIMEOUT) {
                fail("lane not idle");
                return false;
            }
            clock();
        }
        return true;
    }

    // Debug access: the request is held until the acknowledge, then low for a clock
    uint32_t debug(bool write, int bank, int addr, uint32_t wdata) {
        top.dbg_req = 1;
        top.dbg_we = write;
        top.dbg_bank = bank;
        top.dbg_addr = addr;
        top.dbg_wdata = wdata;
        long start = cycle;
        while (true) {
            top.clk = 0;
            top.eval();
            bool ack = top.dbg_ack;
            uint32_t rdata = top.dbg_rdata;
            observe();
            top.clk = 1;
            top.eval();
            cycle++;
            if (ack) {
                top.dbg_req = 0;
                clock();
                return rdata;
            }
            if (cycle - start > 100) {
                fail("debug access not acknowledged");
                top.dbg_req = 0;
                return 0;
            }
        }
    }

    // Read every word of a user and compare with the model
    int check_user(int v) {
        int differ = 0;
        for (int e = 0; e < ENTRIES; e++) {
            uint32_t word = debug(false, e % 2, 22 * v + e / 2, 0);
            if (word != entry_word(model[v], e)) {
                differ++;
                if (differ <= 3) {
                    char text[96];
                    std::snprintf(text, sizeof(text), "user %d entry %d reads %08x, model %08x", v, e,
                                  (unsigned)word, (unsigned)entry_word(model[v], e));
                    fail(text);
                }
            }
        }
        return differ;
    }

    // Write a user's words through the debug port and make them the model's state
    void load_user(int v, const user_state &state) {
        for (int e = 0; e < ENTRIES; e++) debug(true, e % 2, 22 * v + e / 2, entry_word(state, e));
        model[v] = state;
    }
};

// Random traffic: eight users, a vector every 72 clocks
void run_traffic(Bench &bench, int frames, Random &random) {
    double channel_re[USERS][8], channel_im[USERS][8], level[USERS];
    int user_k[USERS];
    int trained[USERS] = {0};
    for (int v = 0; v < USERS; v++) {
        level[v] = 4096.0 * (0.01 + 0.09 * v / (USERS - 1));
        user_k[v] = 4 + v % 5;
        for (int t = 0; t < 8; t++) {
            channel_re[v][t] = random.gauss() * 0.7;
            channel_im[v][t] = random.gauss() * 0.7;
        }
    }

    for (int frame = 0; frame < frames; frame++) {
        for (int v = 0; v < USERS; v++) {
            Vector vector;
            vector.user = v;
            vector.k = user_k[v];

            // Frame 0 initialises; user 3 again in frame 20. A busy user gets an erasure, as the interlock gives it.
            bool busy = (bench.top.user_busy >> v) & 1;
            if (busy) bench.fail("interlock miss: vector for a user still busy");
            bool reinit = !busy && (frame == 0 || (frame == 20 && v == 3));
            bool erasure = busy || (!reinit && random.below(16) == 0);
            bool pilot = random.below(4) == 0;
            int bits = random.below(4);
            if (reinit) {
                vector.init = true;
                trained[v] = 0;
            } else if (!erasure) {
                vector.mac = true;
                vector.pilot = pilot;
                vector.pilot_value = bits;
                bool training = trained[v] < 2;
                vector.emit = !training;
                vector.update = !training || pilot;
                if (training && pilot) trained[v]++;
            }

            // Taps: the user's channel times its QPSK symbol, plus noise
            double symbol_re = (bits & 2) ? -1.0 : 1.0;
            double symbol_im = (bits & 1) ? -1.0 : 1.0;
            for (int t = 0; t < 8; t++) {
                double a = level[v] * 0.7071;
                double re = a * (channel_re[v][t] * symbol_re - channel_im[v][t] * symbol_im);
                double im = a * (channel_re[v][t] * symbol_im + channel_im[v][t] * symbol_re);
                vector.taps[t].re = clip16(re + random.gauss() * a * 0.15);
                vector.taps[t].im = clip16(im + random.gauss() * a * 0.15);
            }

            bench.send(vector);
            for (int i = 0; i < VECTOR_SPACING; i++) bench.clock();
        }
        if (frame > 0) {
            std::printf("lane_test: frame %d, %ld symbols, %ld stalls in the frame\n", frame, bench.symbols,
                        bench.stalls_frame);
            if (bench.stalls_frame > bench.stalls_frame_max) bench.stalls_frame_max = bench.stalls_frame;
        }
        bench.stalls_frame = 0;
    }
}

// Does the update of this state and vector round a weight term at an exact tie?
int weight_ties(const user_state &state, const Vector &vector, bool negative) {
    user_state copy = state;
    cplx16 y, a[8], xi, h[8], s;
    mac_step(&copy, vector.taps, vector.pilot, vector.pilot_value, &y, a, &xi);
    rot_update(copy.S, a, xi, vector.k, h, &s);
    int ties = 0;
    for (int k = 0; k < 8; k++) {
        int64_t re = (int64_t)h[k].re * s.re - (int64_t)h[k].im * s.im;
        int64_t im = (int64_t)h[k].re * s.im + (int64_t)h[k].im * s.re;
        if ((re & 0xfff) == 0x800 && (re < 0) == negative) ties++;
        if ((im & 0xfff) == 0x800 && (im < 0) == negative) ties++;
    }
    return ties;
}

// Directed cases: rounding ties and saturation in y, a and the weight update
void run_directed(Bench &bench, Random &random) {
    const int v = 5;
    std::vector<std::pair<user_state, Vector>> cases;

    // y and a_1 at +0.5 and -0.5 of their last place, then y and a saturated
    for (int sign = -1; sign <= 1; sign += 2) {
        user_state state;
        user_init(&state, INIT_DIAG);
        state.v[0].re = (int16_t)sign;
        state.v[0].im = (int16_t)(-sign);
        state.S[0].re = (int16_t)sign;
        state.S[0].im = 0;
        Vector vector;
        vector.user = v;
        vector.mac = true;
        vector.emit = true;
        vector.update = true;
        vector.taps[0].re = 512;
        cases.push_back({state, vector});
    }
    {
        user_state state;
        user_init(&state, INIT_DIAG);
        Vector vector;
        vector.user = v;
        vector.mac = true;
        vector.emit = true;
        for (int k = 0; k < 8; k++) {
            state.v[k].re = 32767;
            state.v[k].im = -32768;
            state.S[stc_entry(1, k + 1)].re = -32768;
            vector.taps[k].re = 32767;
            vector.taps[k].im = -32768;
        }
        cases.push_back({state, vector});
    }

    // Weight terms at exact ties of either sign, found by search; weights near full scale saturate
    for (int negative = 1; negative >= 0; negative--) {
        for (int attempt = 0; attempt < 200000; attempt++) {
            user_state state;
            for (int e = 0; e < 36; e++) {
                state.S[e].re = (int16_t)(random.below(4096) - 2048);
                state.S[e].im = (int16_t)(random.below(4096) - 2048);
            }
            for (int k = 0; k < 8; k++) {
                state.S[stc_entry(k + 1, k + 1)].re = (int16_t)(4096 + random.below(8192));
                state.v[k].re = (int16_t)(random.below(2) ? 32767 - random.below(64) : random.below(65536) - 32768);
                state.v[k].im = (int16_t)(random.below(2) ? -32768 + random.below(64) : random.below(65536) - 32768);
            }
            Vector vector;
            vector.user = v;
            vector.mac = true;
            vector.emit = true;
            vector.update = true;
            vector.pilot = true;
            vector.pilot_value = random.below(4);
            vector.k = 4 + random.below(5);
            for (int t = 0; t < 8; t++) {
                vector.taps[t].re = (int16_t)(random.below(2048) - 1024);
                vector.taps[t].im = (int16_t)(random.below(2048) - 1024);
            }
            if (weight_ties(state, vector, negative)) {
                cases.push_back({state, vector});
                break;
            }
        }
    }
    std::printf("lane_test: %zu directed cases\n", cases.size());
    if (cases.size() != 5) bench.fail("no weight update with a rounding tie found");

    for (const auto &c : cases) {
        bench.load_user(v, c.first);
        bench.send(c.second);
        bench.clock();
        if (!bench.wait_idle()) return;
        bench.check_user(v);
    }
}

}  // namespace

int main(int argc, char **argv) {
    int frames = 48;
    uint64_t seed = 1;
    bool inject = false;
    for (int i = 1; i < argc; i++) {
        if (!std::strncmp(argv[i], "--frames=", 9)) frames = std::atoi(argv[i] + 9);
        else if (!std::strncmp(argv[i], "--seed=", 7)) seed = std::strtoull(argv[i] + 7, nullptr, 10);
        else if (!std::strcmp(argv[i], "--inject")) inject = true;
    }
    std::printf("lane_test: %d frames, seed %llu%s\n", frames, (unsigned long long)seed,
                inject ? ", one model weight corrupted" : "");

    VerilatedContext context;
    context.commandArgs(argc, argv);
    Bench bench(&context);
    Random random(seed);
    bench.reset();
    for (int i = 0; i < 40; i++) bench.clock();

    // Traffic, then every bank word against the model
    run_traffic(bench, frames, random);
    bench.counting = false;
    long busy_max = bench.busy_length_max;
    if (bench.wait_idle()) {
        std::printf("lane_test: idle at clock %ld, reading the banks\n", bench.cycle);
        if (inject) bench.model[2].v[3].re ^= 1;
        long start = bench.cycle;
        int differ = 0;
        for (int v = 0; v < USERS; v++) differ += bench.check_user(v);
        if (differ) std::printf("lane_test: %d of %d bank words differ from the model\n", differ, USERS * ENTRIES);
        std::printf("FIGURE debug_read_clocks_per_word %.1f\n", (double)(bench.cycle - start) / (USERS * ENTRIES));

        // Free words: write a pattern into each bank and read it back
        for (int b = 0; b < 2; b++) {
            uint32_t pattern = 0xa5c30f96u ^ (uint32_t)(b * 0xffff);
            bench.debug(true, b, 200 + b, pattern);
            if (bench.debug(false, b, 200 + b, 0) != pattern) bench.fail("debug write and read back differ");
        }

        run_directed(bench, random);
    }

    if (!bench.loop_seen) bench.fail("no loop latency measured");
    if (bench.latency_max - bench.latency_min >= SYMBOL_SPREAD_LIMIT) bench.fail("symbol latency spread of 36 clocks or more");
    if (bench.busy_margin_min <= 0) bench.fail("user_busy still high at the user's next vector");
    if (context.gotFinish()) bench.fail("simulation stopped");

    // Figures of the traffic
    std::printf("FIGURE symbols %ld\n", bench.symbols);
    std::printf("FIGURE erasures %ld\n", bench.erasures);
    std::printf("FIGURE updates %ld\n", bench.updates);
    std::printf("FIGURE initialisations %ld\n", bench.inits);
    std::printf("FIGURE mac_stalls_per_frame %.2f\n", (double)bench.stalls / frames);
    std::printf("FIGURE mac_stalls_frame_max %ld\n", bench.stalls_frame_max);
    std::printf("FIGURE weight_slot_stalls_per_frame %.2f\n", (double)bench.weight_slot_stalls / frames);
    std::printf("FIGURE symbol_latency_min %ld\n", bench.latency_min);
    std::printf("FIGURE symbol_latency_max %ld\n", bench.latency_max);
    std::printf("FIGURE user_busy_min %ld\n", bench.busy_length_min);
    std::printf("FIGURE user_busy_max %ld\n", busy_max);
    std::printf("FIGURE user_busy_margin_min %ld\n", bench.busy_margin_min);
    std::printf("FIGURE loop_latency_last %d\n", (int)bench.top.loop_lat_last);
    std::printf("FIGURE loop_latency_max %d\n", (int)bench.top.loop_lat_max);

    bench.top.final();
    bool pass = bench.errors == 0;
    std::printf("%d passed, %d failed\n", pass ? 1 : 0, pass ? 0 : 1);
    std::printf("lane_test: %s\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
}
