/* Lane symbol reference */
/*
 * Job format, one job a line, hex tokens separated by blanks:
 *   k flags u1 .. u8 S0 .. S35 v1 .. v8           (54 tokens)
 * k is one hex digit (4 to 8). flags: bit 0 update, bit 1 pilot, bits [3:2] pilot value {bI, bQ}.
 * Every other token is a 32-bit word {re[15:0], im[15:0]}, 8 hex digits: u in tap format, S and v in
 * factor format, S in entry order.
 * Result, one line a job:
 *   y a1 .. a8 xi H1 .. H8 s S'0 .. S'35 v'1 .. v'8   (63 tokens, 8 hex digits each)
 * Without update, H and s are 0 and S', v' equal S, v.
 * Lines that are empty or start with '#' or '//' are skipped and not answered.
 *
 *   lane_ref < jobs.txt > results.txt
 *   lane_ref --jobs N SEED > jobs.txt             N jobs of a running user, then edge cases
 */
#include "stc_fixed.h"

#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define JOB_TOKENS 54

static uint64_t rng_state = 1;

static uint32_t rng_next(void)
{
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return (uint32_t)(rng_state >> 16);
}

static double rng_gauss(void)
{
    double u1 = (rng_next() + 1.0) / 4294967297.0;
    double u2 = (rng_next() + 1.0) / 4294967297.0;
    return sqrt(-2.0 * log(u1)) * cos(6.283185307179586 * u2);
}

static int16_t rng_word(void)
{
    return (int16_t)(rng_next() & 0xffff);
}

static void print_job(int k, int flags, const cplx16 u[8], const user_state *st)
{
    int i;
    printf("%x %x", k, flags);
    for (i = 0; i < 8; i++)
        printf(" %08x", cplx_pack(u[i]));
    for (i = 0; i < 36; i++)
        printf(" %08x", cplx_pack(st->S[i]));
    for (i = 0; i < 8; i++)
        printf(" %08x", cplx_pack(st->v[i]));
    printf("\n");
}

/* Emit the jobs of a user converging on pilots and then decisions, then full-range edge cases. */
static int make_jobs(long count, uint64_t seed)
{
    user_state st;
    cplx16 h[8];
    long n;
    int i;
    long traffic = count * 3 / 4;
    double tap_rms = 0.05;

    rng_state = seed ? seed : 1;
    printf("# lane_ref jobs: %ld of a running user, %ld edge cases, seed %llu\n", traffic, count - traffic,
           (unsigned long long)seed);

    user_init(&st, 0x2000);
    for (i = 0; i < 8; i++) {
        h[i].re = (int16_t)(tap_rms * 4096.0 * rng_gauss());
        h[i].im = (int16_t)(tap_rms * 4096.0 * rng_gauss());
    }

    for (n = 0; n < traffic; n++) {
        int k = 4 + (int)(n / 200 % 5);
        int bits = (int)(rng_next() & 3);
        int pilot = n < 16 || (n % 160) < 8;
        int update = (n % 37) != 5;
        int flags = (update ? 1 : 0) | (pilot ? 2 : 0) | (bits << 2);
        double b_re = (bits & 2) ? -0.5 : 0.5;
        double b_im = (bits & 1) ? -0.5 : 0.5;
        cplx16 u[8];

        for (i = 0; i < 8; i++) {
            double re = 2.0 * (h[i].re * b_re - h[i].im * b_im) + 0.3 * tap_rms * 4096.0 * rng_gauss();
            double im = 2.0 * (h[i].re * b_im + h[i].im * b_re) + 0.3 * tap_rms * 4096.0 * rng_gauss();
            u[i].re = sat16((int64_t)lround(re));
            u[i].im = sat16((int64_t)lround(im));
        }
        print_job(k, flags, u, &st);
        stc_symbol(&st, u, k, pilot, bits, update, NULL);
    }

    for (; n < count; n++) {
        int k = 4 + (int)(rng_next() % 5);
        int flags = (int)(rng_next() & 0xf) | 1;
        cplx16 u[8];
        user_state edge;
        int shift = (int)(n % 4) * 2;
        for (i = 0; i < 8; i++) {
            u[i].re = (int16_t)(rng_word() >> (shift + 3));
            u[i].im = (int16_t)(rng_word() >> (shift + 3));
            edge.v[i].re = (int16_t)(rng_word() >> shift);
            edge.v[i].im = (int16_t)(rng_word() >> shift);
        }
        for (i = 0; i < 36; i++) {
            edge.S[i].re = (int16_t)(rng_word() >> shift);
            edge.S[i].im = (int16_t)(rng_word() >> shift);
        }
        print_job(k, flags, u, &edge);
    }
    return 0;
}

static int parse_word(const char *token, uint32_t *word)
{
    char *end;
    unsigned long value = strtoul(token, &end, 16);
    if (*token == '\0' || *end != '\0' || value > 0xffffffffUL)
        return 0;
    *word = (uint32_t)value;
    return 1;
}

static int answer_jobs(void)
{
    char line[8192];
    long line_number = 0;

    while (fgets(line, sizeof line, stdin)) {
        uint32_t words[JOB_TOKENS];
        int count = 0;
        char *token;
        char *p = line;
        user_state st;
        cplx16 u[8], y, a[8], xi, H[8], s;
        int k, flags, update, pilot, pilot_bits, i;

        line_number++;
        while (*p == ' ' || *p == '\t')
            p++;
        if (*p == '\n' || *p == '\r' || *p == '\0' || *p == '#' || (p[0] == '/' && p[1] == '/'))
            continue;

        for (token = strtok(p, " \t\r\n"); token; token = strtok(NULL, " \t\r\n")) {
            if (count >= JOB_TOKENS || !parse_word(token, &words[count])) {
                fprintf(stderr, "lane_ref: line %ld: bad token '%s'\n", line_number, token);
                return 1;
            }
            count++;
        }
        if (count != JOB_TOKENS) {
            fprintf(stderr, "lane_ref: line %ld: %d tokens, %d expected\n", line_number, count, JOB_TOKENS);
            return 1;
        }
        k = (int)words[0];
        flags = (int)words[1];
        if (k < 4 || k > 8 || flags > 0xf) {
            fprintf(stderr, "lane_ref: line %ld: k = %d or flags = %x out of range\n", line_number, k, flags);
            return 1;
        }
        update = flags & 1;
        pilot = (flags >> 1) & 1;
        pilot_bits = (flags >> 2) & 3;
        for (i = 0; i < 8; i++)
            u[i] = cplx_unpack(words[2 + i]);
        for (i = 0; i < 36; i++)
            st.S[i] = cplx_unpack(words[10 + i]);
        for (i = 0; i < 8; i++)
            st.v[i] = cplx_unpack(words[46 + i]);

        mac_step(&st, u, pilot, pilot_bits, &y, a, &xi);
        memset(H, 0, sizeof H);
        memset(&s, 0, sizeof s);
        if (update) {
            rot_update(st.S, a, xi, k, H, &s);
            weight_update(st.v, H, s);
        }

        printf("%08x", cplx_pack(y));
        for (i = 0; i < 8; i++)
            printf(" %08x", cplx_pack(a[i]));
        printf(" %08x", cplx_pack(xi));
        for (i = 0; i < 8; i++)
            printf(" %08x", cplx_pack(H[i]));
        printf(" %08x", cplx_pack(s));
        for (i = 0; i < 36; i++)
            printf(" %08x", cplx_pack(st.S[i]));
        for (i = 0; i < 8; i++)
            printf(" %08x", cplx_pack(st.v[i]));
        printf("\n");
    }
    return 0;
}

int main(int argc, char **argv)
{
    if (argc == 4 && strcmp(argv[1], "--jobs") == 0)
        return make_jobs(atol(argv[2]), strtoull(argv[3], NULL, 10));
    if (argc != 1) {
        fprintf(stderr, "usage: lane_ref < jobs | lane_ref --jobs N SEED\n");
        return 2;
    }
    if (answer_jobs())
        return 1;
    if (stc_cordic_overflows) {
        fprintf(stderr, "lane_ref: CORDIC register overflowed %ld times\n", stc_cordic_overflows);
        return 1;
    }
    return 0;
}
