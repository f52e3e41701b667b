/* stc whole-macro model */
#include "stc_fixed.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <stdarg.h>

#define USERS 16
#define ENTRIES 32
#define LAG 15
#define BUFFER_CHIPS 256
#define MAX_EVENTS 4096
#define MAX_REG_WRITES_PER_FRAME 8
#define SYMBOL_FIFO_SAFE 12
#define CLOCKS_PER_CHIP 36
#define ODD_ENTRY_CLOCKS 16
/* A timed write is performed at its target edge or up to this many edges later (the next clk_cfg edge) */
#define TIMED_WRITE_SPREAD 2
/* Clocks kept between a timed INIT_DIAG write and an initialisation's hand-off */
#define HANDOFF_CLEARANCE 4
#define MAX_DIAG_WORDS 1024

/* STATUS bits */
#define ST_CODE_UNDERRUN 0x01u
#define ST_SYM_OVERFLOW 0x02u
#define ST_INTERLOCK_MISS 0x04u
#define ST_STROBE_ERR 0x08u
#define ST_VALUE_REFUSED 0x10u
#define ST_DEBUG_REFUSED 0x20u

/* register addresses */
#define REG_CTRL 0x01
#define REG_STATUS 0x02
#define REG_K 0x05
#define REG_PILOT 0x06
#define REG_TRAIN 0x07
#define REG_INIT_DIAG 0x08
#define REG_REINIT 0x09
#define REG_DBG_ADDR 0x0D
#define REG_DBG_HI 0x0E
#define REG_DBG_DATA 0x0F
#define REG_SLOT 0x20
#define REG_OFFSET 0x40

typedef enum {
    EV_FRAMES,
    EV_REG,
    EV_STROBE_MISSING,
    EV_STROBE_EARLY,
    EV_CODE_LATE,
    EV_CODE_SILENT,
    EV_REG_AT,
    EV_DIAG_READ,
    EV_READY_LOW,
    EV_HALT,
    EV_RESUME,
    EV_DEBUG_TEST,
    EV_HALT_BEFORE_LOCK
} event_kind;

typedef struct {
    event_kind kind;
    long frame;          /* frame in which the event acts */
    long a, b, c;        /* kind-dependent arguments */
    uint32_t value;
    int line;
    int applied;         /* a timed write already performed */
} event;

/* shadowed registers: one copy written, one in force */
typedef struct {
    int k;
    int np;
    uint16_t pattern;
    int slot_enable[ENTRIES];
    int slot_delay[ENTRIES];
    int offset[USERS];
} shadow_set;

typedef struct {
    int training_count;
    user_state state;
} user_context;

static const char *case_dir;

static void fail(const char *format, ...)
{
    va_list args;
    fprintf(stderr, "stc_model: %s: ", case_dir);
    va_start(args, format);
    vfprintf(stderr, format, args);
    va_end(args);
    fprintf(stderr, "\n");
    exit(1);
}

/* Skip blank lines and '//' or '#' comment lines. */
static int is_comment(const char *line)
{
    while (*line == ' ' || *line == '\t')
        line++;
    return *line == '\0' || *line == '\n' || *line == '\r' || *line == '#' || (line[0] == '/' && line[1] == '/');
}

static FILE *open_case_file(const char *name, const char *mode)
{
    char path[4096];
    FILE *file;
    snprintf(path, sizeof path, "%s/%s", case_dir, name);
    file = fopen(path, mode);
    if (!file)
        fail("cannot open %s", path);
    return file;
}

static uint64_t *read_hex(const char *name, long *count)
{
    FILE *file = open_case_file(name, "r");
    char line[256];
    long capacity = 1024;
    long n = 0;
    uint64_t *words = malloc(sizeof *words * (size_t)capacity);
    while (fgets(line, sizeof line, file)) {
        char *end;
        unsigned long long value;
        if (is_comment(line))
            continue;
        value = strtoull(line, &end, 16);
        while (*end == ' ' || *end == '\t' || *end == '\r' || *end == '\n')
            end++;
        if (end == line || *end != '\0')
            fail("%s: bad line '%s'", name, line);
        if (n == capacity) {
            capacity *= 2;
            words = realloc(words, sizeof *words * (size_t)capacity);
        }
        words[n++] = (uint64_t)value;
    }
    fclose(file);
    *count = n;
    return words;
}

static event events[MAX_EVENTS];
static int event_count;
static long frames_total = -1;

static void read_events(void)
{
    FILE *file = open_case_file("events.txt", "r");
    char line[256];
    int line_number = 0;
    long last_frame = -1;

    while (fgets(line, sizeof line, file)) {
        char word[64];
        long a = 0, b = 0;
        unsigned long address = 0, value = 0;
        event *ev;
        int fields;

        line_number++;
        if (is_comment(line))
            continue;
        if (event_count == MAX_EVENTS)
            fail("events.txt: more than %d events", MAX_EVENTS);
        ev = &events[event_count];
        memset(ev, 0, sizeof *ev);
        ev->line = line_number;
        if (sscanf(line, "%63s", word) != 1)
            fail("events.txt:%d: unreadable", line_number);

        if (strcmp(word, "frames") == 0) {
            if (sscanf(line, "%*s %ld", &a) != 1 || a < 1)
                fail("events.txt:%d: frames N", line_number);
            ev->kind = EV_FRAMES;
            ev->frame = a;
            frames_total = a;
            continue;
        } else if (strcmp(word, "reg") == 0) {
            fields = sscanf(line, "%*s %ld %lx %lx", &a, &address, &value);
            if (fields != 3 || address > 0xff || value > 0xffffffffUL)
                fail("events.txt:%d: reg F ADDR VALUE", line_number);
            ev->kind = EV_REG;
            ev->frame = a;
            ev->a = (long)address;
            ev->value = (uint32_t)value;
        } else if (strcmp(word, "strobe_missing") == 0) {
            if (sscanf(line, "%*s %ld", &a) != 1 || a < 1)
                fail("events.txt:%d: strobe_missing N (N >= 1)", line_number);
            ev->kind = EV_STROBE_MISSING;
            ev->a = a;
            ev->frame = a / 16;
        } else if (strcmp(word, "strobe_early") == 0) {
            if (sscanf(line, "%*s %ld %ld", &a, &b) != 2 || a < 1 || b < 1 || b > 35)
                fail("events.txt:%d: strobe_early N D (N >= 1, D 1 to 35)", line_number);
            ev->kind = EV_STROBE_EARLY;
            ev->a = a;
            ev->b = b;
            ev->frame = a / 16;
        } else if (strcmp(word, "code_late") == 0) {
            if (sscanf(line, "%*s %ld %ld", &a, &b) != 2 || a < LAG || b < 0 || b >= ENTRIES)
                fail("events.txt:%d: code_late F E (F >= 15, E 0 to 31)", line_number);
            ev->kind = EV_CODE_LATE;
            ev->frame = a;
            ev->a = b;
        } else if (strcmp(word, "code_silent") == 0) {
            long count = 0;
            if (sscanf(line, "%*s %ld %ld %ld", &a, &b, &count) != 3 || a < LAG || b < 0 || b >= ENTRIES || count < 1)
                fail("events.txt:%d: code_silent F E N (F >= 15, E 0 to 31, N >= 1)", line_number);
            ev->kind = EV_CODE_SILENT;
            ev->frame = a;
            ev->a = b;
            ev->b = count;
        } else if (strcmp(word, "reg_at") == 0) {
            long chip_period = 0, clock = 0;
            fields = sscanf(line, "%*s %ld %ld %ld %lx %lx", &a, &chip_period, &clock, &address, &value);
            if (fields != 5 || chip_period < 1 || chip_period > 15 || clock < 0 || clock >= CLOCKS_PER_CHIP ||
                address > 0xff || value > 0xffffffffUL)
                fail("events.txt:%d: reg_at F C D ADDR VALUE (C 1 to 15, D 0 to 35)", line_number);
            ev->kind = EV_REG_AT;
            ev->frame = a;
            ev->a = (long)address;
            ev->b = chip_period;
            ev->c = clock;
            ev->value = (uint32_t)value;
        } else if (strcmp(word, "diag_read") == 0) {
            if (sscanf(line, "%*s %ld %ld", &a, &b) != 2 || b < 0 || b >= USERS)
                fail("events.txt:%d: diag_read F U (U 0 to 15)", line_number);
            ev->kind = EV_DIAG_READ;
            ev->frame = a;
            ev->a = b;
        } else if (strcmp(word, "ready_low") == 0) {
            if (sscanf(line, "%*s %ld %ld", &a, &b) != 2 || b <= a)
                fail("events.txt:%d: ready_low F0 F1 (F1 > F0)", line_number);
            ev->kind = EV_READY_LOW;
            ev->frame = a;
            ev->a = b;
        } else if (strcmp(word, "halt") == 0) {
            if (sscanf(line, "%*s %ld", &a) != 1)
                fail("events.txt:%d: halt F", line_number);
            ev->kind = EV_HALT;
            ev->frame = a;
        } else if (strcmp(word, "resume") == 0) {
            if (sscanf(line, "%*s %ld", &a) != 1)
                fail("events.txt:%d: resume F", line_number);
            ev->kind = EV_RESUME;
            ev->frame = a;
        } else if (strcmp(word, "debug_test") == 0) {
            if (sscanf(line, "%*s %ld", &a) != 1)
                fail("events.txt:%d: debug_test F", line_number);
            ev->kind = EV_DEBUG_TEST;
            ev->frame = a;
        } else if (strcmp(word, "halt_before_lock") == 0) {
            ev->kind = EV_HALT_BEFORE_LOCK;
            ev->frame = -1;
        } else {
            fail("events.txt:%d: unknown event '%s'", line_number, word);
        }
        if (ev->frame < last_frame)
            fail("events.txt:%d: events out of frame order", line_number);
        last_frame = ev->frame;
        event_count++;
    }
    fclose(file);
    if (frames_total < 0)
        fail("events.txt: no 'frames N' line");
    for (line_number = 0; line_number < event_count; line_number++)
        if (events[line_number].frame >= frames_total)
            fail("events.txt:%d: event after the last frame %ld", events[line_number].line, frames_total - 1);
}

/* whole-macro state */
static uint64_t *chips;
static long chip_count;
static uint64_t *codes;
static long code_count;

static uint64_t buffer_word[BUFFER_CHIPS];
static long buffer_chip[BUFFER_CHIPS];

static shadow_set written;
static shadow_set in_force;
static int shadow_dirty;
static long force_frame;

static int train;
static int16_t init_diag = 0x2000;
static uint32_t status_bits;
static int ctrl_halt;
static int halted;             /* no vectors from this frame on */
static long run_start = 0;     /* frame of the last (re)start: vectors from run_start + 15 */
static long halted_since = -1;  /* boundary frame of the halt; -1 before the lock */
static uint16_t reinit_next;
static uint16_t reinit_now;
static unsigned long symbol_count;
static unsigned long erasure_count;
static user_context users[USERS];

/* underrun set: one flag per (frame, entry) stream position */
static unsigned char *underrun;

static FILE *expected;
static FILE *trace;

/* status clears: frames where a write-1-to-clear happens */
static uint32_t *clear_bits_of_frame;

static void init_shadows(void)
{
    int e;
    memset(&written, 0, sizeof written);
    written.k = 6;
    written.np = 8;
    written.pattern = 0;
    for (e = 0; e < ENTRIES; e++) {
        written.slot_enable[e] = 0;
        written.slot_delay[e] = 0;
    }
    in_force = written;
    force_frame = 0;
    train = 8;
}

/* Flag a sticky bit at a chip time; a clear in the same frame's write window makes it ambiguous. */
static void set_status(uint32_t bits, long chip, const char *why)
{
    long frame = chip / 16;
    long position = chip % 16;
    if (frame < frames_total && (clear_bits_of_frame[frame] & bits) && position >= 1 && position <= 12)
        fail("%s at chip %ld meets a STATUS clear in its frame's write window", why, chip);
    status_bits |= bits;
}

/* HALTED sets after the last write-back, within the frame of the halt boundary. */
static void debug_access(long frame, long chip)
{
    if (!halted) {
        set_status(ST_DEBUG_REFUSED, chip, "refused debug access");
        return;
    }
    if (halted_since >= 0 && frame <= halted_since)
        fail("debug access in frame %ld, before HALTED is certain", frame);
}

static void register_write(long frame, long address, uint32_t value)
{
    long chip = 16 * frame + 6;
    if (address == REG_CTRL) {
        ctrl_halt = (int)(value & 1);
    } else if (address == REG_STATUS) {
        status_bits &= ~(value & 0x3fu);
    } else if (address == REG_K) {
        int k = (int)(value & 0xf);
        if (k < 4 || k > 8) {
            set_status(ST_VALUE_REFUSED, chip, "refused write");
        } else {
            written.k = k;
            shadow_dirty = 1;
        }
    } else if (address == REG_PILOT) {
        int np = (int)(value & 0xff);
        if (np > 160) {
            set_status(ST_VALUE_REFUSED, chip, "refused write");
        } else {
            written.np = np;
            written.pattern = (uint16_t)(value >> 16);
            shadow_dirty = 1;
        }
    } else if (address == REG_TRAIN) {
        train = (int)(value & 0xff);
    } else if (address == REG_INIT_DIAG) {
        init_diag = (int16_t)(value & 0xffff);
    } else if (address == REG_REINIT) {
        reinit_next |= (uint16_t)(value & 0xffff);
    } else if (address == REG_DBG_DATA) {
        debug_access(frame, chip);
    } else if (address >= REG_SLOT && address < REG_SLOT + ENTRIES) {
        int delay = (int)(value & 0xff);
        if (delay > 224) {
            set_status(ST_VALUE_REFUSED, chip, "refused write");
        } else {
            written.slot_enable[address - REG_SLOT] = (int)((value >> 31) & 1);
            written.slot_delay[address - REG_SLOT] = delay;
            shadow_dirty = 1;
        }
    } else if (address >= REG_OFFSET && address < REG_OFFSET + USERS) {
        int offset = (int)(value & 0xff);
        if (offset > 159) {
            set_status(ST_VALUE_REFUSED, chip, "refused write");
        } else {
            written.offset[address - REG_OFFSET] = offset;
            shadow_dirty = 1;
        }
    }
}

/* symbols in output order */
typedef struct {
    long frame;
    int user;
    uint32_t data;
    int erasure;
    int maybe_missing;
} symbol_record;

/* factor words read through the debug window */
typedef struct {
    long frame;
    int user;
    int entry;
    uint32_t data;
} diag_record;

static diag_record diag_words[MAX_DIAG_WORDS];
static int diag_count;

static symbol_record *symbols;
static long symbol_records;
static long symbol_capacity;

static void emit(long frame, int user, uint32_t data, int erasure)
{
    if (symbol_records == symbol_capacity) {
        symbol_capacity = symbol_capacity ? 2 * symbol_capacity : 4096;
        symbols = realloc(symbols, sizeof *symbols * (size_t)symbol_capacity);
    }
    symbols[symbol_records].frame = frame;
    symbols[symbol_records].user = user;
    symbols[symbol_records].data = data;
    symbols[symbol_records].erasure = erasure;
    symbols[symbol_records].maybe_missing = 0;
    symbol_records++;
}

/* Sampling edge of stream position p (entry p mod 32 of frame 15 + p div 32), in clocks from chip 0's edge:
   the chip's sampling edge for an even entry, 16 clocks after it for an odd one */
static long entry_edge(long p)
{
    long frame = LAG + p / ENTRIES;
    long entry = p % ENTRIES;
    return CLOCKS_PER_CHIP * (16 * frame + entry / 2) + ODD_ENTRY_CLOCKS * (entry % 2);
}

/* A silence withholds the words from position first on. A late word (code_late F E) is offered again at the
   sampling edge of the next chip period's even entry, so that entry's late word arrives as it underruns; a
   silence of count entries (code_silent F E N) at the edge after the sampling edge of its last silent entry,
   so all count entries are owed before a word arrives. From the release edge R the backlog transfers one
   word an edge from R + 1, so position p >= first finds the FIFO empty while R + 1 + (p - first) >
   entry_edge(p); from the first position that its word reaches in time on, every word is in time. */
static void mark_underruns(void)
{
    int i;
    long positions = frames_total > LAG ? 32 * (frames_total - LAG) : 0;
    underrun = calloc((size_t)positions + 64, 1);
    for (i = 0; i < event_count; i++) {
        long first, count, release, p;
        first = 32 * (events[i].frame - LAG) + events[i].a;
        if (events[i].kind == EV_CODE_LATE) {
            count = 3 - events[i].a % 2;
            release = entry_edge(first + count - 1);
        } else if (events[i].kind == EV_CODE_SILENT) {
            count = events[i].b;
            release = entry_edge(first + count - 1) + 1;
        } else {
            continue;
        }
        for (p = first; p < positions && release + 1 + (p - first) > entry_edge(p); p++)
            underrun[p] = 1;
    }
}

static void write_chip(long n)
{
    if (n >= chip_count)
        fail("chips.hex has %ld chips, chip %ld needed", chip_count, n);
    buffer_word[n % BUFFER_CHIPS] = chips[n];
    buffer_chip[n % BUFFER_CHIPS] = n;
}

static void despread(long frame, int user, cplx16 u[8])
{
    int finger, antenna, j;
    for (finger = 0; finger < 2; finger++) {
        int entry = 2 * user + finger;
        long base = 16 * (frame - LAG) + in_force.slot_delay[entry];
        uint32_t code = (uint32_t)codes[32 * (frame - LAG) + entry];
        int32_t sum_re[4] = {0, 0, 0, 0};
        int32_t sum_im[4] = {0, 0, 0, 0};
        for (j = 0; j < 16; j++) {
            long n = base + j;
            int address = (int)(n % BUFFER_CHIPS);
            int c_re = ((code >> (2 * j + 1)) & 1) ? -1 : 1;
            int c_im = ((code >> (2 * j)) & 1) ? -1 : 1;
            if (buffer_chip[address] != n)
                fail("frame %ld entry %d reads chip %ld, buffer holds chip %ld", frame, entry, n,
                     buffer_chip[address]);
            for (antenna = 0; antenna < 4; antenna++) {
                uint16_t sample = (uint16_t)(buffer_word[address] >> (16 * antenna));
                int r_re = (int8_t)(sample >> 8);
                int r_im = (int8_t)(sample & 0xff);
                sum_re[antenna] += r_re * c_re + r_im * c_im;
                sum_im[antenna] += r_im * c_re - r_re * c_im;
            }
        }
        for (antenna = 0; antenna < 4; antenna++) {
            u[4 * finger + antenna].re = (int16_t)sum_re[antenna];
            u[4 * finger + antenna].im = (int16_t)sum_im[antenna];
        }
    }
}

/* Clock of a timed write's target edge, counted from chip 0's sampling edge */
static long timed_clock(const event *ev)
{
    return CLOCKS_PER_CHIP * (16 * ev->frame + ev->b) + ev->c;
}

static int init_diag_written_in(long frame)
{
    int i;
    for (i = 0; i < event_count; i++)
        if (events[i].frame == frame && (events[i].kind == EV_REG || events[i].kind == EV_REG_AT) &&
            events[i].a == REG_INIT_DIAG)
            return 1;
    return 0;
}

/* An initialisation takes INIT_DIAG at the hand-off of its vector to the lane: the edge that ends the user's
   chip period (vector slot at period clock 34, lane valid at 35, vector register loaded at the next chip's
   sampling edge). A timed write performed before that edge counts; one at or after it does not. A plain
   write of the frame lands anywhere from chip 1 to chip 12, so it cannot meet users 1 to 11. */
static void check_handoff(long frame, int user)
{
    long handoff = CLOCKS_PER_CHIP * (16 * frame + user + 1);
    int i;
    for (i = 0; i < event_count; i++) {
        const event *ev = &events[i];
        if (ev->frame != frame || ev->a != REG_INIT_DIAG)
            continue;
        if (ev->kind == EV_REG && user >= 1 && user <= 11)
            fail("events.txt:%d: INIT_DIAG written in frame %ld meets user %d's initialisation; time it with reg_at",
                 ev->line, frame, user);
        if (ev->kind == EV_REG_AT && timed_clock(ev) + TIMED_WRITE_SPREAD >= handoff - HANDOFF_CLEARANCE &&
            timed_clock(ev) < handoff + HANDOFF_CLEARANCE)
            fail("events.txt:%d: INIT_DIAG write within %d clocks of user %d's hand-off in frame %ld", ev->line,
                 HANDOFF_CLEARANCE, user, frame);
    }
}

/* Timed writes of the frame performed before the hand-off of user c's vector */
static void timed_writes(long frame, int c)
{
    long handoff = CLOCKS_PER_CHIP * (16 * frame + c + 1);
    int i;
    for (i = 0; i < event_count; i++) {
        event *ev = &events[i];
        if (ev->kind != EV_REG_AT || ev->frame != frame || ev->applied)
            continue;
        if (c < 16 && timed_clock(ev) + TIMED_WRITE_SPREAD >= handoff)
            continue;
        register_write(frame, ev->a, ev->value);
        ev->applied = 1;
    }
}

/* The eight diagonal words of a user's factor, as the debug window reads them while halted */
static void diag_read(const event *ev)
{
    int user = (int)ev->a;
    int i;
    if (!halted || (halted_since >= 0 && ev->frame <= halted_since))
        fail("events.txt:%d: diag_read in frame %ld, before HALTED is certain", ev->line, ev->frame);
    for (i = 0; i < event_count; i++)
        if (events[i].kind == EV_REG && events[i].a == REG_REINIT && ((events[i].value >> user) & 1) &&
            events[i].frame >= ev->frame - 1 && events[i].frame <= ev->frame + 1)
            fail("events.txt:%d: diag_read of user %d meets its re-initialisation (line %d)", ev->line, user,
                 events[i].line);
    for (i = 1; i <= STC_TAPS; i++) {
        int entry = stc_entry(i, i);
        if (diag_count == MAX_DIAG_WORDS)
            fail("more than %d diagonal words read", MAX_DIAG_WORDS);
        diag_words[diag_count].frame = ev->frame;
        diag_words[diag_count].user = user;
        diag_words[diag_count].entry = entry;
        diag_words[diag_count].data = cplx_pack(users[user].state.S[entry]);
        diag_count++;
    }
}

static void init_user(int user)
{
    user_init(&users[user].state, init_diag);
    users[user].training_count = 0;
}

static void user_symbol(long frame, int user)
{
    int running = !halted && frame >= run_start + LAG;
    int e0 = 2 * user;
    int e1 = 2 * user + 1;
    long stream = 32 * (frame - LAG);
    cplx16 u[8], y, a[8], xi, H[8], s;
    int position, pilot, pilot_bits, training, update;

    if (reinit_now & (1u << user)) {
        check_handoff(frame, user);
        init_user(user);
        if (running) {
            emit(frame, user, 0, 1);
            if (trace)
                fprintf(trace, "%ld %d reinit\n", frame, user);
        }
        return;
    }
    if (!running)
        return;

    if (!in_force.slot_enable[e0] || !in_force.slot_enable[e1] || underrun[stream + e0] || underrun[stream + e1]) {
        emit(frame, user, 0, 1);
        if (trace)
            fprintf(trace, "%ld %d missing\n", frame, user);
        return;
    }

    despread(frame, user, u);
    position = (int)((frame + in_force.offset[user]) % 160);
    pilot = position < in_force.np;
    pilot_bits = (in_force.pattern >> (2 * (position % 8))) & 3;
    training = users[user].training_count < train;
    update = training ? pilot : 1;

    mac_step(&users[user].state, u, pilot, pilot_bits, &y, a, &xi);
    if (update) {
        rot_update(users[user].state.S, a, xi, in_force.k, H, &s);
        weight_update(users[user].state.v, H, s);
    }
    if (training && pilot)
        users[user].training_count++;

    if (training)
        emit(frame, user, 0, 1);
    else
        emit(frame, user, cplx_pack(y), 0);
    if (trace) {
        int i;
        fprintf(trace, "%ld %d y %d %d xi %d %d k %d pilot %d training %d update %d u", frame, user, y.re, y.im,
                xi.re, xi.im, in_force.k, pilot, training, update);
        for (i = 0; i < 8; i++)
            fprintf(trace, " %d %d", u[i].re, u[i].im);
        if (update)
            fprintf(trace, " s %d %d x0 %d", s.re, s.im, stc_last_x0);
        fprintf(trace, "\n");
    }
}

static void frame_boundary(long frame)
{
    int user;
    if (shadow_dirty) {
        in_force = written;
        force_frame = frame;
        shadow_dirty = 0;
    }
    if (!halted && ctrl_halt) {
        halted = 1;
        halted_since = frame;
    } else if (halted && !ctrl_halt) {
        if (init_diag_written_in(frame))
            fail("INIT_DIAG written in frame %ld, which re-initialises every user after a resume", frame);
        halted = 0;
        run_start = frame;
        for (user = 0; user < USERS; user++)
            init_user(user);
    }
    reinit_now = reinit_next;
    reinit_next = 0;
}

static void frame_events(long frame, int *next_event)
{
    int writes = 0;
    int timed = 0;
    int c;
    while (*next_event < event_count && events[*next_event].frame < frame)
        (*next_event)++;
    while (*next_event < event_count && events[*next_event].frame == frame) {
        event *ev = &events[*next_event];
        switch (ev->kind) {
        case EV_REG:
            if (timed)
                fail("events.txt:%d: a reg write after a reg_at write in frame %ld", ev->line, frame);
            register_write(frame, ev->a, ev->value);
            writes++;
            break;
        case EV_REG_AT:
            /* performed in the chip loop, in time order */
            timed = 1;
            writes++;
            break;
        case EV_DIAG_READ:
            diag_read(ev);
            break;
        case EV_HALT:
            register_write(frame, REG_CTRL, 1);
            writes++;
            break;
        case EV_RESUME:
            register_write(frame, REG_CTRL, 0);
            writes++;
            break;
        case EV_DEBUG_TEST:
            if (!halted || (halted_since >= 0 && frame <= halted_since))
                fail("events.txt:%d: debug_test in frame %ld, before HALTED is certain", ev->line, frame);
            /* the march leaves no chip of the stream in the buffer */
            for (c = 0; c < BUFFER_CHIPS; c++)
                buffer_chip[c] = -2;
            break;
        default:
            break;
        }
        (*next_event)++;
    }
    if (writes > MAX_REG_WRITES_PER_FRAME)
        fail("frame %ld has %d register writes, at most %d fit chips 1 to 12", frame, writes,
             MAX_REG_WRITES_PER_FRAME);
}

/* Symbols in a ready_low window beyond the first 12 may be dropped (FIFO of 16, up to 4 late). */
static void mark_windows(void)
{
    int i;
    long r;
    for (i = 0; i < event_count; i++) {
        long f0, f1, certain = 0, possible = 0, kept = 0;
        if (events[i].kind != EV_READY_LOW)
            continue;
        f0 = events[i].frame;
        f1 = events[i].a;
        for (r = 0; r < symbol_records; r++) {
            long f = symbols[r].frame;
            int u = symbols[r].user;
            if ((f == f0 - 1 && u >= 12) || (f >= f0 && f < f1))
                possible++;
            if ((f >= f0 && f < f1 - 1) || (f == f1 - 1 && u < 12))
                certain++;
        }
        if (possible <= 16)
            continue;
        if (certain <= 18)
            fail("ready_low %ld %ld: %ld to %ld symbols, overflow neither certain nor excluded", f0, f1, certain,
                 possible);
        for (r = 0; r < symbol_records; r++) {
            long f = symbols[r].frame;
            if (f >= f0 && f < f1) {
                if (kept < SYMBOL_FIFO_SAFE)
                    kept++;
                else
                    symbols[r].maybe_missing = 1;
            }
        }
        for (r = f0; r <= f1 && r < frames_total; r++)
            if (clear_bits_of_frame[r] & ST_SYM_OVERFLOW)
                fail("ready_low %ld %ld meets a SYM_OVERFLOW clear", f0, f1);
        status_bits |= ST_SYM_OVERFLOW;
    }
}

static void strobe_flags(void)
{
    int i;
    for (i = 0; i < event_count; i++)
        if (events[i].kind == EV_STROBE_MISSING || events[i].kind == EV_STROBE_EARLY)
            if (events[i].a < 16 * frames_total)
                set_status(ST_STROBE_ERR, events[i].a, "strobe error");
}

static void underrun_flags(long frame)
{
    int e;
    if (frame < LAG)
        return;
    for (e = 0; e < ENTRIES; e++)
        if (underrun[32 * (frame - LAG) + e])
            set_status(ST_CODE_UNDERRUN, 16 * frame + e / 2, "code underrun");
}

int main(int argc, char **argv)
{
    const char *output_name = "expected.txt";
    const char *trace_name = NULL;
    const char *command = "model/stc_model";   /* header text, the generator's command when it runs the model */
    long frame;
    int next_event = 0;
    int i, c;

    for (i = 1; i < argc; i++) {
        if (strcmp(argv[i], "-o") == 0 && i + 1 < argc)
            output_name = argv[++i];
        else if (strcmp(argv[i], "-t") == 0 && i + 1 < argc)
            trace_name = argv[++i];
        else if (strcmp(argv[i], "-c") == 0 && i + 1 < argc)
            command = argv[++i];
        else if (argv[i][0] != '-' && !case_dir)
            case_dir = argv[i];
        else {
            fprintf(stderr, "usage: stc_model CASE_DIR [-o expected.txt] [-t trace.txt] [-c COMMAND]\n");
            return 2;
        }
    }
    if (!case_dir) {
        fprintf(stderr, "usage: stc_model CASE_DIR [-o expected.txt] [-t trace.txt] [-c COMMAND]\n");
        return 2;
    }

    read_events();
    chips = read_hex("chips.hex", &chip_count);
    codes = read_hex("codes.hex", &code_count);
    if (chip_count < 16 * frames_total)
        fail("chips.hex has %ld chips, %ld frames need %ld", chip_count, frames_total, 16 * frames_total);
    if (frames_total > LAG && code_count < 32 * (frames_total - LAG))
        fail("codes.hex has %ld words, %ld needed", code_count, 32 * (frames_total - LAG));

    clear_bits_of_frame = calloc((size_t)frames_total + 1, sizeof *clear_bits_of_frame);
    for (i = 0; i < event_count; i++)
        if (events[i].kind == EV_REG && events[i].a == REG_STATUS && events[i].frame < frames_total)
            clear_bits_of_frame[events[i].frame] |= events[i].value & 0x3fu;

    init_shadows();
    for (i = 0; i < BUFFER_CHIPS; i++)
        buffer_chip[i] = -1;
    for (i = 0; i < USERS; i++)
        init_user(i);
    for (i = 0; i < event_count; i++) {
        if (events[i].kind == EV_HALT_BEFORE_LOCK) {
            ctrl_halt = 1;
            halted = 1;
            halted_since = -1;
        }
    }
    mark_underruns();
    strobe_flags();
    if (trace_name) {
        trace = fopen(trace_name, "w");
        if (!trace)
            fail("cannot write %s", trace_name);
    }

    /* frames */
    for (frame = 0; frame < frames_total; frame++) {
        frame_boundary(frame);
        for (c = 0; c < 16; c++) {
            if (c == 1)
                frame_events(frame, &next_event);
            timed_writes(frame, c);
            if (!halted)
                write_chip(16 * frame + c);
            if (frame >= LAG)
                user_symbol(frame, c);
        }
        timed_writes(frame, 16);
        underrun_flags(frame);
    }
    if (stc_cordic_overflows)
        fail("CORDIC register overflowed %ld times", stc_cordic_overflows);

    mark_windows();

    /* expected symbols, then status and counters */
    {
        char path[4096];
        long r;
        snprintf(path, sizeof path, "%s/%s", case_dir, output_name);
        if (output_name[0] == '/')
            snprintf(path, sizeof path, "%s", output_name);
        expected = fopen(path, "w");
        if (!expected)
            fail("cannot write %s", path);
        fprintf(expected, "// generated by %s; do not edit\n", command);
        for (r = 0; r < symbol_records; r++) {
            fprintf(expected, "%ld %d %08x%s\n", symbols[r].frame, symbols[r].user, symbols[r].data,
                    symbols[r].maybe_missing ? " ?" : "");
            symbol_count++;
            if (symbols[r].erasure)
                erasure_count++;
        }
        for (r = 0; r < diag_count; r++)
            fprintf(expected, "diag %ld %d %d %08x\n", diag_words[r].frame, diag_words[r].user, diag_words[r].entry,
                    diag_words[r].data);
        fprintf(expected, "status %02x\n", status_bits);
        fprintf(expected, "symbols %lu\n", symbol_count);
        fprintf(expected, "erasures %lu\n", erasure_count);
        fclose(expected);
    }
    if (trace)
        fclose(trace);
    return 0;
}
