/* stc double-precision references */
#ifndef STC_DOUBLE_H
#define STC_DOUBLE_H

#include <complex.h>

/* Inverse-QR RLS with the macro's steps: S = lambda^-1/2 P^H/2, v = conj(w). */
typedef struct {
    double complex S[8][8];   /* S[i][k], upper triangle, zero-based */
    double complex v[8];
} iqr_double;

/* Textbook RLS: w, P, y = w^H u. */
typedef struct {
    double complex P[8][8];
    double complex w[8];
    double lambda;
} rls_double;

typedef struct {
    int skip_final_phase;
    int plain_factor_gain;
} iqr_variant;

void iqr_init(iqr_double *st, double init_diag);
/* d is the reference (pilot or decision), used only when update is set; decision when use_decision */
double complex iqr_symbol(iqr_double *st, const double complex u[8], int k, int use_decision, double complex d,
                          int update, const iqr_variant *variant);

/* P(0) matches the fixed-point start: S(0) = init_diag I, P(0) = lambda init_diag^2 I */
void rls_init(rls_double *st, double init_diag, int k);
double complex rls_symbol(rls_double *st, const double complex u[8], int use_decision, double complex d, int update);

double complex qpsk_decision(double complex y);

#endif
