/* Rotation engine reference */
/*
 * Job format, one job a line, hex tokens separated by blanks:
 *   k a1 .. a8 xi S0 .. S35                       (46 tokens)
 * k is one hex digit (4 to 8). Every other token is a 32-bit word {re[15:0], im[15:0]}, 8 hex digits:
 * a and xi in y format, S in factor format, S in entry order.
 * Result, one line a job:
 *   S'0 .. S'35 H1 .. H8 s                        (45 tokens, 8 hex digits each)
 * Lines that are empty or start with '#' or '//' are skipped and not answered.
 *
 *   rot_ref < jobs.txt > results.txt
 *   rot_ref --jobs N SEED > jobs.txt              N jobs from a running update, then edge cases
 */
#include "stc_fixed.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <math.h>

/* generator state */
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

static void print_job(int k, const cplx16 a[8], cplx16 xi, const cplx16 S[36])
{
    int i;
    printf("%x", k);
    for (i = 0; i < 8; i++)
        printf(" %08x", cplx_pack(a[i]));
    printf(" %08x", cplx_pack(xi));
    for (i = 0; i < 36; i++)
        printf(" %08x", cplx_pack(S[i]));
    printf("\n");
}

/* Emit jobs of a converging user, then full-range and zero edge cases. */
static int make_jobs(long count, uint64_t seed)
{
    user_state st;
    cplx16 h[8];
    long n;
    int i;
    long traffic = count * 3 / 4;
    double tap_rms = 0.05;

    rng_state = seed ? seed : 1;
    printf("# rot_ref jobs: %ld from a running update, %ld edge cases, seed %llu\n", traffic, count - traffic,
           (unsigned long long)seed);

    user_init(&st, 0x2000);
    for (i = 0; i < 8; i++) {
        h[i].re = (int16_t)(tap_rms * 4096.0 * rng_gauss());
        h[i].im = (int16_t)(tap_rms * 4096.0 * rng_gauss());
    }

    for (n = 0; n < traffic; n++) {
        int k = 4 + (int)(n / 200 % 5);
        int bits = (int)(rng_next() & 3);
        double b_re = (bits & 2) ? -0.5 : 0.5;
        double b_im = (bits & 1) ? -0.5 : 0.5;
        cplx16 u[8], y, a[8], xi, H[8], s;

        for (i = 0; i < 8; i++) {
            double re = 2.0 * (h[i].re * b_re - h[i].im * b_im) + 0.3 * tap_rms * 4096.0 * rng_gauss();
            double im = 2.0 * (h[i].re * b_im + h[i].im * b_re) + 0.3 * tap_rms * 4096.0 * rng_gauss();
            u[i].re = sat16((int64_t)lround(re));
            u[i].im = sat16((int64_t)lround(im));
        }
        mac_step(&st, u, 1, bits, &y, a, &xi);
        print_job(k, a, xi, st.S);
        rot_update(st.S, a, xi, k, H, &s);
        weight_update(st.v, H, s);
    }

    for (; n < count; n++) {
        int k = 4 + (int)(rng_next() % 5);
        cplx16 a[8], xi, S[36];
        int kind = (int)(n % 4);
        for (i = 0; i < 8; i++) {
            a[i].re = kind == 0 ? 0 : rng_word();
            a[i].im = kind == 0 ? 0 : rng_word();
            if (kind == 2) {
                a[i].re = (int16_t)(a[i].re >> 3);
                a[i].im = (int16_t)(a[i].im >> 3);
            }
        }
        xi.re = rng_word();
        xi.im = rng_word();
        for (i = 0; i < 36; i++) {
            S[i].re = rng_word();
            S[i].im = rng_word();
            if (kind == 3) {
                S[i].re = (int16_t)(S[i].re >> 4);
                S[i].im = (int16_t)(S[i].im >> 4);
            }
        }
        print_job(k, a, xi, S);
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
    char line[4096];
    long line_number = 0;

    while (fgets(line, sizeof line, stdin)) {
        uint32_t words[46];
        int count = 0;
        char *token;
        char *p = line;
        cplx16 a[8], xi, S[36], H[8], s;
        int k, i;

        line_number++;
        while (*p == ' ' || *p == '\t')
            p++;
        if (*p == '\n' || *p == '\r' || *p == '\0' || *p == '#' || (p[0] == '/' && p[1] == '/'))
            continue;

        for (token = strtok(p, " \t\r\n"); token; token = strtok(NULL, " \t\r\n")) {
            if (count >= 46 || !parse_word(token, &words[count])) {
                fprintf(stderr, "rot_ref: line %ld: bad token '%s'\n", line_number, token);
                return 1;
            }
            count++;
        }
        if (count != 46) {
            fprintf(stderr, "rot_ref: line %ld: %d tokens, 46 expected\n", line_number, count);
            return 1;
        }
        k = (int)words[0];
        if (k < 4 || k > 8) {
            fprintf(stderr, "rot_ref: line %ld: k = %d outside 4 to 8\n", line_number, k);
            return 1;
        }
        for (i = 0; i < 8; i++)
            a[i] = cplx_unpack(words[1 + i]);
        xi = cplx_unpack(words[9]);
        for (i = 0; i < 36; i++)
            S[i] = cplx_unpack(words[10 + i]);

        rot_update(S, a, xi, k, H, &s);

        for (i = 0; i < 36; i++)
            printf("%08x ", cplx_pack(S[i]));
        for (i = 0; i < 8; i++)
            printf("%08x ", cplx_pack(H[i]));
        printf("%08x\n", cplx_pack(s));
    }
    return 0;
}

int main(int argc, char **argv)
{
    if (argc == 4 && strcmp(argv[1], "--jobs") == 0)
        return make_jobs(atol(argv[2]), strtoull(argv[3], NULL, 10));
    if (argc != 1) {
        fprintf(stderr, "usage: rot_ref < jobs | rot_ref --jobs N SEED\n");
        return 2;
    }
    if (answer_jobs())
        return 1;
    if (stc_cordic_overflows) {
        fprintf(stderr, "rot_ref: CORDIC register overflowed %ld times\n", stc_cordic_overflows);
        return 1;
    }
    return 0;
}
