/* stc fixed-point core */
#include "stc_fixed.h"

#include <stddef.h>

const int stc_row_start[8] = {0, 8, 15, 21, 26, 30, 33, 35};

const uint16_t stc_atan[16] = {8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

const int32_t stc_gain_c = 39797;

/* C_k = round(2^16 lambda^-1/2 / K), index k = 4..8 */
const int32_t stc_gain_ck[9] = {0, 0, 0, 0, 41102, 40434, 40112, 39953, 39875};

long stc_cordic_overflows = 0;

int16_t stc_last_x0 = 0;

#define CORDIC_BITS 20
#define CORDIC_ITERATIONS 16

int stc_entry(int i, int k)
{
    return stc_row_start[i - 1] + (k - i);
}

/* Floor shift, independent of how the compiler shifts negative values. */
static int64_t floor_shift(int64_t x, int s)
{
    if (x >= 0)
        return x >> s;
    return -(((-x) - 1) >> s) - 1;
}

int32_t rnd_shift(int64_t x, int s)
{
    int64_t bias = ((int64_t)1 << (s - 1)) - (x < 0 ? 1 : 0);
    return (int32_t)floor_shift(x + bias, s);
}

int16_t sat16(int64_t x)
{
    if (x > 32767)
        return 32767;
    if (x < -32768)
        return -32768;
    return (int16_t)x;
}

uint32_t cplx_pack(cplx16 c)
{
    return ((uint32_t)(uint16_t)c.re << 16) | (uint16_t)c.im;
}

cplx16 cplx_unpack(uint32_t w)
{
    cplx16 c;
    c.re = (int16_t)(uint16_t)(w >> 16);
    c.im = (int16_t)(uint16_t)(w & 0xffff);
    return c;
}

/* Wrap to the 20-bit CORDIC register; counts any wrap, which the width analysis rules out. */
static int32_t wrap20(int64_t x)
{
    int64_t span = (int64_t)1 << CORDIC_BITS;
    int64_t half = span >> 1;
    int64_t w = ((x % span) + span) % span;
    if (w >= half)
        w -= span;
    if (w != x)
        stc_cordic_overflows++;
    return (int32_t)w;
}

static int16_t gain(int32_t x, int32_t c)
{
    return sat16(rnd_shift((int64_t)x * c, 18));
}

/* One iteration: d = +1 or -1, both outputs from the old values. */
static void iterate(int32_t *x, int32_t *y, int j, int d)
{
    int64_t xs = floor_shift(*y, j);
    int64_t ys = floor_shift(*x, j);
    int32_t xn = wrap20((int64_t)*x - d * xs);
    int32_t yn = wrap20((int64_t)*y + d * ys);
    *x = xn;
    *y = yn;
}

void cordic_vector(int16_t x, int16_t y, int16_t *mag, uint16_t *angle, uint16_t *dirbits)
{
    int32_t cx = (int32_t)x * 4;
    int32_t cy = (int32_t)y * 4;
    uint16_t z = 0;
    uint16_t bits = 0;
    int j;

    /* fold the left half-plane */
    if (cx < 0) {
        cx = -cx;
        cy = -cy;
        z = 0x8000;
    }

    for (j = 0; j < CORDIC_ITERATIONS; j++) {
        int d = (cy < 0) ? 1 : -1;
        iterate(&cx, &cy, j, d);
        z = (uint16_t)(z - d * (int)stc_atan[j]);
        if (d > 0)
            bits |= (uint16_t)(1u << j);
    }

    if (mag)
        *mag = gain(cx, stc_gain_c);
    if (angle)
        *angle = z;
    if (dirbits)
        *dirbits = bits;
}

void cordic_replay_pair(int16_t x, int16_t y, uint16_t dirbits, int k, int16_t *xo, int16_t *yo)
{
    int32_t cx = (int32_t)x * 4;
    int32_t cy = (int32_t)y * 4;
    int j;

    for (j = 0; j < CORDIC_ITERATIONS; j++) {
        int d = ((dirbits >> j) & 1) ? 1 : -1;
        iterate(&cx, &cy, j, d);
    }
    *xo = gain(cx, stc_gain_c);
    *yo = gain(cy, stc_gain_ck[k]);
}

/* Replay with C on both outputs: the factor written back without lambda^-1/2. */
static void cordic_replay_plain(int16_t x, int16_t y, uint16_t dirbits, int16_t *xo, int16_t *yo)
{
    int32_t cx = (int32_t)x * 4;
    int32_t cy = (int32_t)y * 4;
    int j;

    for (j = 0; j < CORDIC_ITERATIONS; j++) {
        int d = ((dirbits >> j) & 1) ? 1 : -1;
        iterate(&cx, &cy, j, d);
    }
    *xo = gain(cx, stc_gain_c);
    *yo = gain(cy, stc_gain_c);
}

void cordic_rotate(int16_t x, int16_t y, uint16_t angle, int16_t *xo, int16_t *yo)
{
    int32_t cx = (int32_t)x * 4;
    int32_t cy = (int32_t)y * 4;
    uint16_t z = angle;
    int j;

    /* fold angles beyond +-pi/2 */
    if (((z >> 15) & 1) != ((z >> 14) & 1)) {
        cx = -cx;
        cy = -cy;
        z ^= 0x8000;
    }

    for (j = 0; j < CORDIC_ITERATIONS; j++) {
        int d = ((int16_t)z >= 0) ? 1 : -1;
        iterate(&cx, &cy, j, d);
        z = (uint16_t)(z - d * (int)stc_atan[j]);
    }
    *xo = gain(cx, stc_gain_c);
    *yo = gain(cy, stc_gain_c);
}

uint16_t recip(int16_t rho)
{
    int32_t divisor = rho < 4096 ? 4096 : rho;
    int32_t r = (int32_t)(((int64_t)1 << 27) / divisor);
    if (r > 32767)
        r = 32767;
    return (uint16_t)r;
}

/* complex product, exact */
static void cmul(cplx16 p, cplx16 q, int64_t *re, int64_t *im)
{
    *re = (int64_t)p.re * q.re - (int64_t)p.im * q.im;
    *im = (int64_t)p.re * q.im + (int64_t)p.im * q.re;
}

void mac_step(const user_state *st, const cplx16 u[8], int use_pilot, int pilot_bits, cplx16 *y, cplx16 a[8], cplx16 *xi)
{
    int64_t acc_re = 0;
    int64_t acc_im = 0;
    int i, k;
    int16_t d_re, d_im;

    /* output */
    for (k = 0; k < STC_TAPS; k++) {
        int64_t re, im;
        cmul(st->v[k], u[k], &re, &im);
        acc_re += re;
        acc_im += im;
    }
    y->re = sat16(rnd_shift(acc_re, 10));
    y->im = sat16(rnd_shift(acc_im, 10));

    /* triangular product */
    for (i = 1; i <= STC_TAPS; i++) {
        acc_re = 0;
        acc_im = 0;
        for (k = i; k <= STC_TAPS; k++) {
            int64_t re, im;
            cmul(st->S[stc_entry(i, k)], u[k - 1], &re, &im);
            acc_re += re;
            acc_im += im;
        }
        a[i - 1].re = sat16(rnd_shift(acc_re, 10));
        a[i - 1].im = sat16(rnd_shift(acc_im, 10));
    }

    /* reference: pilot or decision */
    if (use_pilot) {
        d_re = ((pilot_bits >> 1) & 1) ? -2048 : 2048;
        d_im = (pilot_bits & 1) ? -2048 : 2048;
    } else {
        d_re = (y->re >= 0) ? 2048 : -2048;
        d_im = (y->im >= 0) ? 2048 : -2048;
    }

    xi->re = sat16((int32_t)d_re - y->re);
    xi->im = sat16((int32_t)d_im - y->im);
}

void rot_update_variant(cplx16 S[36], const cplx16 a[8], cplx16 xi, int k, cplx16 H[8], cplx16 *s,
                        const rot_variant *variant)
{
    int16_t mag[8];
    uint16_t phi[8];
    int16_t x0 = 4096;
    uint16_t r;
    cplx16 q;
    int i, col;

    /* angles of the triangular product */
    for (i = 0; i < STC_TAPS; i++)
        cordic_vector(a[i].re, a[i].im, &mag[i], &phi[i], NULL);

    /* gain column */
    for (col = 0; col < STC_TAPS; col++) {
        H[col].re = 0;
        H[col].im = 0;
    }

    /* rows 8 down to 1 */
    for (i = STC_TAPS; i >= 1; i--) {
        int16_t rho;
        uint16_t bits;

        cordic_vector(x0, mag[i - 1], &rho, NULL, &bits);
        x0 = rho;

        for (col = i; col <= STC_TAPS; col++) {
            cplx16 *entry = &S[stc_entry(i, col)];
            cplx16 *h = &H[col - 1];
            if (variant && variant->plain_factor_gain) {
                cordic_replay_plain(h->re, entry->re, bits, &h->re, &entry->re);
                cordic_replay_plain(h->im, entry->im, bits, &h->im, &entry->im);
            } else {
                cordic_replay_pair(h->re, entry->re, bits, k, &h->re, &entry->re);
                cordic_replay_pair(h->im, entry->im, bits, k, &h->im, &entry->im);
            }
        }

        if (i > 1) {
            uint16_t delta = (uint16_t)(phi[i - 2] - phi[i - 1]);
            for (col = i; col <= STC_TAPS; col++) {
                cplx16 *h = &H[col - 1];
                cordic_rotate(h->re, h->im, delta, &h->re, &h->im);
            }
        }
    }

    /* scalar */
    stc_last_x0 = x0;
    r = recip(x0);
    q.re = sat16(rnd_shift((int64_t)xi.re * r, 15));
    q.im = sat16(rnd_shift((int64_t)xi.im * r, 15));
    if (variant && variant->skip_final_phase) {
        *s = q;
    } else {
        cordic_rotate(q.re, q.im, (uint16_t)(0u - phi[0]), &s->re, &s->im);
    }
}

void rot_update(cplx16 S[36], const cplx16 a[8], cplx16 xi, int k, cplx16 H[8], cplx16 *s)
{
    rot_update_variant(S, a, xi, k, H, s, NULL);
}

void weight_update(cplx16 v[8], const cplx16 H[8], cplx16 s)
{
    int k;
    for (k = 0; k < STC_TAPS; k++) {
        int64_t re, im;
        cmul(H[k], s, &re, &im);
        v[k].re = sat16((int64_t)v[k].re + rnd_shift(re, 12));
        v[k].im = sat16((int64_t)v[k].im + rnd_shift(im, 12));
    }
}

void user_init(user_state *st, int16_t init_diag)
{
    int e, i;
    for (e = 0; e < STC_ENTRIES; e++) {
        st->S[e].re = 0;
        st->S[e].im = 0;
    }
    for (i = 1; i <= STC_TAPS; i++)
        st->S[stc_entry(i, i)].re = init_diag;
    for (i = 0; i < STC_TAPS; i++) {
        st->v[i].re = 0;
        st->v[i].im = 0;
    }
}

cplx16 stc_symbol(user_state *st, const cplx16 u[8], int k, int use_pilot, int pilot_bits, int update,
                  const rot_variant *variant)
{
    cplx16 y, xi, s;
    cplx16 a[8], H[8];

    mac_step(st, u, use_pilot, pilot_bits, &y, a, &xi);
    if (update) {
        rot_update_variant(st->S, a, xi, k, H, &s, variant);
        weight_update(st->v, H, s);
    }
    return y;
}
