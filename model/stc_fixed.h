/* stc fixed-point core */
#ifndef STC_FIXED_H
#define STC_FIXED_H

#include <stdint.h>

#define STC_TAPS 8
#define STC_ENTRIES 36

typedef struct { int16_t re, im; } cplx16;

/* S in entry order e (row-major upper triangle, rows start at e = 0,8,15,21,26,30,33,35), v[k-1] */
typedef struct { cplx16 S[36]; cplx16 v[8]; } user_state;

extern const int stc_row_start[8];
extern const uint16_t stc_atan[16];
extern const int32_t stc_gain_c;
extern const int32_t stc_gain_ck[9];

/* entry of S_ik, 1 <= i <= k <= 8 */
int stc_entry(int i, int k);

int32_t rnd_shift(int64_t x, int s);            /* ties away from zero */
int16_t sat16(int64_t x);

/* CORDIC primitives, exactly as the specification: inputs 16-bit, outputs gain-corrected 16-bit.
   dirbits bit j is 1 where iteration j turned with d = +1. */
void cordic_vector(int16_t x, int16_t y, int16_t *mag, uint16_t *angle, uint16_t *dirbits);
void cordic_replay_pair(int16_t x, int16_t y, uint16_t dirbits, int k, int16_t *xo, int16_t *yo); /* x by C, y by C_k */
void cordic_rotate(int16_t x, int16_t y, uint16_t angle, int16_t *xo, int16_t *yo);
uint16_t recip(int16_t rho);

void mac_step(const user_state *st, const cplx16 u[8], int use_pilot, int pilot_bits, cplx16 *y, cplx16 a[8], cplx16 *xi);
void rot_update(cplx16 S[36], const cplx16 a[8], cplx16 xi, int k, cplx16 H[8], cplx16 *s); /* S updated in place */
void weight_update(cplx16 v[8], const cplx16 H[8], cplx16 s);
void user_init(user_state *st, int16_t init_diag);

/* Variant switches for the model tests only; the macro model never sets them. */
typedef struct {
    int skip_final_phase;   /* omit the phase move of q by -phi_1 (review finding DR-1) */
    int plain_factor_gain;  /* write S back with C instead of C_k (no lambda^-1/2) */
} rot_variant;

void rot_update_variant(cplx16 S[36], const cplx16 a[8], cplx16 xi, int k, cplx16 H[8], cplx16 *s,
                        const rot_variant *variant);

/* one whole symbol: MAC, then update when update is set; returns y */
cplx16 stc_symbol(user_state *st, const cplx16 u[8], int k, int use_pilot, int pilot_bits, int update,
                  const rot_variant *variant);

/* CORDIC register overflows seen since start (never expected) */
extern long stc_cordic_overflows;

/* x0 after the last row of the last update, for traces */
extern int16_t stc_last_x0;

/* 32-bit word {re, im} */
uint32_t cplx_pack(cplx16 c);
cplx16 cplx_unpack(uint32_t w);

#endif
